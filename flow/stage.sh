#!/usr/bin/env bash
# Content-keyed stage runner
#
# Usage: flow/stage.sh STAMP OUTPUT "INPUT GLOBS" -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the inputs and the command and
# OUTPUT exists, so a stage is redone when its inputs change, not their dates.
set -euo pipefail

stamp=$1; output=$2; inputs=$3; shift 3
[ "$1" = "--" ] || { echo "stage: missing --" >&2; exit 2; }
shift

# hash the input contents and the command line
hash=$( { for file in $(ls -d $inputs 2>/dev/null | sort); do
            [ -f "$file" ] && { echo "$file"; cat "$file"; }
          done; echo "$*"; } | sha256sum | cut -d' ' -f1 )

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "stage: $output is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
[ -e "$output" ] || { echo "stage: $output was not made" >&2; exit 1; }
echo "$hash" > "$stamp"
