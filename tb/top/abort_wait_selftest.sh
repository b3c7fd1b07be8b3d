#!/usr/bin/env bash
# Show that abort_wait_check catches a point table that leaves its abort or
# cutoff state before the engines and the fetch unit have drained. Each fault
# changes one line of a copy of the point table, runs a case that reaches the
# changed exit and passes only when the case fails on the check's own message:
# the abort and the cutoff exits without the engines_idle term, and an abort
# that reads the fetch unit's registered idle flag from its first cycle (wait
# count 0), before the flag has fallen. Runs outside CI (about 12 minutes).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${VERIFY_BUILD:-$root/build/verify}")/abort_wait_selftest
rm -rf "$build"
mkdir -p "$build"

fail() {
    echo "abort_wait_selftest: FAIL $*" >&2
    exit 1
}

# name, case, original line, mutated line
faults=(
    "abort|clock_loss_tracking|                    if (wait_count == 2'd0 && engines_idle) begin|                    if (wait_count == 2'd0) begin"
    "wait|clock_loss_block|                wait_count   <= 2'd3;|                wait_count   <= 2'd0;"
    "cutoff|cutoff_early|                    if (wait_count == 2'd0 && engines_idle && clear_done)|                    if (wait_count == 2'd0 && clear_done)"
)

for fault in "${faults[@]}"; do
    IFS='|' read -r name case_name original mutated <<<"$fault"
    copy=$build/$name/rtl
    mkdir -p "$copy"
    cp -r "$root"/rtl/. "$copy"/
    python3 - "$copy/track/point_table.v" "$original" "$mutated" <<'EOF' || fail "$name: the line to mutate is not in rtl/track/point_table.v once"
import sys
path, original, mutated = sys.argv[1:4]
lines = open(path).read().split("\n")
if lines.count(original) != 1:
    sys.exit(1)
lines[lines.index(original)] = mutated
open(path, "w").write("\n".join(lines))
EOF
    files=()
    for folder in common video memory track host top; do
        files+=("$copy"/$folder/*.v)
    done
    files+=("$copy/channel.v")
    log=$build/$name/run.log
    echo "abort_wait_selftest: $name: running $case_name on the mutated point table"
    if RTL_FILES="${files[*]}" VERIFY_BUILD=$build/$name bash "$root/tb/top/run_case.sh" verilator "$case_name" >"$log" 2>&1; then
        fail "$name: $case_name passed with the point table leaving its $name state early, see $log"
    fi
    # a case with two runs fails in its first, recording run
    caught=$(cat "$build/$name/logs/$case_name"-verilator*.log 2>/dev/null | grep -m1 "^FAIL abort_wait_check" || true)
    [ -n "$caught" ] || fail "$name: $case_name failed, but not on abort_wait_check, see $log"
    echo "abort_wait_selftest: $name: caught: $caught"
done
echo "abort_wait_selftest: PASS every fault caught"
