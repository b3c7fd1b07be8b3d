#!/usr/bin/env bash
# Router watch replays
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/pnr_watch
failed=0

# replay one log and compare the status and, if given, the verdict
expect() {
    local log=$1 want=$2 pattern=${3-} output status
    [ -f "$cases/$log" ] || { echo "pnr_watch_test: FAIL $cases/$log missing"; failed=1; return; }
    output=$(python3 flow/pnr_watch.py replay "$cases/$log" 2>&1)
    status=$?
    echo "$output" | sed "s|^|$log: |"
    if [ "$status" -ne "$want" ]; then
        echo "pnr_watch_test: FAIL $log: replay exited with $status, expected $want"
        failed=1
    elif [ -n "$pattern" ] && ! echo "$output" | grep -q -- "$pattern"; then
        echo "pnr_watch_test: FAIL $log: no '$pattern' in the verdict"
        failed=1
    fi
}

# stalled routers must be stopped where their arcs stopped falling
expect congested.log 0 "after 90000 processed"
expect release-1.2-seed3.log 0 "after 243000 processed"

# converging routers must finish, however slow their clock
expect converging.log 1
expect seventh-seed2.log 1
expect seventh-seed2-slow.log 1
expect endgame.log 1

# a table that cannot be read must fail
expect unparsed.log 2 "unparsed router progress line"
expect backwards.log 2 "arcs processed went from 21000 to 20500"

# check that the stretched log is what its generator makes
echo "pnr_watch_test: regenerating seventh-seed2-slow.log"
if ! python3 "$cases/stretch_times.py" "$cases/seventh-seed2.log" | cmp -s - "$cases/seventh-seed2-slow.log"; then
    echo "pnr_watch_test: FAIL $cases/seventh-seed2-slow.log differs from the output of stretch_times.py"
    failed=1
fi

[ "$failed" -eq 0 ] && echo "pnr_watch_test: PASS"
exit "$failed"
