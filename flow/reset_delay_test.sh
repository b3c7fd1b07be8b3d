#!/usr/bin/env bash
# The reset delay check of flow/pnr.sh on the SDF files of tests/cases/reset_delay:
# it must pass the routed path within its budget and fail on a garbled line, a
# missing path, a delay over the budget, a missing file and an allowance table
# whose terms do not add up.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/reset_delay
failed=0

# run the check on one input and compare its status and verdict
expect() {
    local name=$1 want=$2 pattern=$3 output status
    shift 3
    output=$(python3 flow/signoff/reset_delay.py --log "$cases/clock_lines.txt" "$@" 2>&1)
    status=$?
    echo "reset_delay_test: $name: exit $status, $(echo "$output" | tail -1)"
    if [ "$status" -ne "$want" ] || ! echo "$output" | grep -q -- "$pattern"; then
        echo "reset_delay_test: FAIL $name: expected exit $want and '$pattern'"
        failed=1
    fi
}

for file in pass.sdf garbled.sdf missing_path.sdf over_budget.sdf bad_sum.rst clock_lines.txt; do
    [ -f "$cases/$file" ] || { echo "reset_delay_test: FAIL $cases/$file missing"; exit 1; }
done
expect pass 0 "PASS 6 pins" --sdf "$cases/pass.sdf"
expect garbled 1 "unparsed interconnect" --sdf "$cases/garbled.sdf"
expect missing-path 1 "no path from RESET_N to sram_b_we_n" --sdf "$cases/missing_path.sdf"
expect over-budget 1 "sram_a_oe_n: 12.480 ns over" --sdf "$cases/over_budget.sdf"
expect missing-file 1 "FAIL no $cases/absent.sdf" --sdf "$cases/absent.sdf"
expect bad-sum 1 "terms add up to 20.000 ns" --sdf "$cases/pass.sdf" --doc "$cases/bad_sum.rst"
[ "$failed" -eq 0 ] && echo "reset_delay_test: PASS"
exit "$failed"
