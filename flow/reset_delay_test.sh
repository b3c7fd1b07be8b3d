#!/usr/bin/env bash
# Reset delay check on small routed inputs
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/reset_delay
failed=0

# run the check on one input and compare its status and verdict
expect() {
    local name=$1 want=$2 pattern=$3 output status
    shift 3
    output=$(python3 flow/signoff/reset_delay.py --log "$cases/clock_lines.txt" --netlist "$netlists/netlist.json" "$@" 2>&1)
    status=$?
    echo "reset_delay_test: $name: exit $status, $(echo "$output" | tail -1)"
    if [ "$status" -ne "$want" ] || ! echo "$output" | grep -q -- "$pattern"; then
        echo "reset_delay_test: FAIL $name: expected exit $want and '$pattern'"
        failed=1
    fi
}

for file in pass.sdf garbled.sdf missing_path.sdf over_budget.sdf bad_sum.rst clock_lines.txt netlists.py; do
    [ -f "$cases/$file" ] || { echo "reset_delay_test: FAIL $cases/$file missing"; exit 1; }
done

# write the small routed netlists
netlists=$(mktemp -d)
trap 'rm -rf "$netlists"' EXIT
python3 "$cases/netlists.py" "$netlists" || { echo "reset_delay_test: FAIL netlists.py"; exit 1; }
for file in netlist.json sync_copy.json sync_pin.json no_cell.json no_mode.json odd_mode.json slice_cell.json; do
    [ -f "$netlists/$file" ] || { echo "reset_delay_test: FAIL netlists.py wrote no $file"; exit 1; }
done

# check the routed delays and the allowance table
expect pass 0 "PASS 6 pins" --sdf "$cases/pass.sdf"
expect garbled 1 "unparsed interconnect" --sdf "$cases/garbled.sdf"
expect missing-path 1 "no path from RESET_N to sram_b_we_n" --sdf "$cases/missing_path.sdf"
expect over-budget 1 "sram_a_oe_n: 12.480 ns over" --sdf "$cases/over_budget.sdf"
expect missing-file 1 "FAIL no $cases/absent.sdf" --sdf "$cases/absent.sdf"
expect bad-sum 1 "terms add up to 20.000 ns" --sdf "$cases/pass.sdf" --doc "$cases/bad_sum.rst"

# only an asynchronous reset may carry the path, and its mode must be readable
expect sync-copy 1 "on the reset path, channel_b.sram_reset_copies.copies_TRELLIS_FF_Q (TRELLIS_FF) resets synchronously" \
    --sdf "$cases/pass.sdf" --netlist "$netlists/sync_copy.json"
expect sync-pin 1 "sram_a_oe_n: sram_a_oe_n\$tr_io\$IOL (SIOLOGIC) resets synchronously" \
    --sdf "$cases/pass.sdf" --netlist "$netlists/sync_pin.json"
expect no-cell 1 "reset_ctrl.sram_reset.stages_TRELLIS_FF_Q_1 is not in the netlist" \
    --sdf "$cases/pass.sdf" --netlist "$netlists/no_cell.json"
expect no-mode 1 "channel_a.sram_reset_copies.copies_TRELLIS_FF_Q (TRELLIS_FF) has no SRMODE" \
    --sdf "$cases/pass.sdf" --netlist "$netlists/no_mode.json"
expect odd-mode 1 "sram_b_ce_n\$tr_io\$IOL (SIOLOGIC) has an unknown SRMODE '1 '" \
    --sdf "$cases/pass.sdf" --netlist "$netlists/odd_mode.json"
expect slice-cell 1 "is a TRELLIS_SLICE, whose reset mode cannot be read" \
    --sdf "$cases/pass.sdf" --netlist "$netlists/slice_cell.json"
expect missing-netlist 1 "FAIL no $netlists/absent.json" --sdf "$cases/pass.sdf" --netlist "$netlists/absent.json"

[ "$failed" -eq 0 ] && echo "reset_delay_test: PASS"
exit "$failed"
