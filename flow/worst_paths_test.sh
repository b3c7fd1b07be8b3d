#!/usr/bin/env bash
# Worst path report on small routed inputs
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/worst_paths
failed=0

# run the report on one input and compare its status and last lines
expect() {
    local name=$1 want=$2 pattern=$3 output status
    shift 3
    output=$(python3 flow/signoff/worst_paths.py --clock clk_trk "$@" 2>&1)
    status=$?
    echo "worst_paths_test: $name: exit $status, $(echo "$output" | tail -1)"
    if [ "$status" -ne "$want" ] || ! echo "$output" | grep -q -- "$pattern"; then
        echo "worst_paths_test: FAIL $name: expected exit $want and '$pattern'"
        failed=1
    fi
}

for file in inputs.py routed.log other_path.log no_target.log; do
    [ -f "$cases/$file" ] || { echo "worst_paths_test: FAIL $cases/$file missing"; exit 1; }
done

# write the routed delays and netlists
inputs=$(mktemp -d)
trap 'rm -rf "$inputs"' EXIT
python3 "$cases/inputs.py" "$inputs" || { echo "worst_paths_test: FAIL inputs.py"; exit 1; }
for file in design.sdf garbled.sdf statement.sdf netlist.json foreign.json inverted.json moved_clock.json; do
    [ -f "$inputs/$file" ] || { echo "worst_paths_test: FAIL inputs.py wrote no $file"; exit 1; }
done
good=(--sdf "$inputs/design.sdf" --netlist "$inputs/netlist.json" --log "$cases/routed.log")

# rank the endpoints, one path each, with the clock net delay and without the other clock's paths
output=$(python3 flow/signoff/worst_paths.py --clock clk_trk "${good[@]}" --group-depth 1 2>&1)
status=$?
echo "worst_paths_test: ranking: exit $status"
[ "$status" -eq 0 ] || { echo "$output"; echo "worst_paths_test: FAIL ranking: exit $status"; failed=1; }
while read -r pattern; do
    if ! echo "$output" | grep -Eq -- "$pattern"; then
        echo "worst_paths_test: FAIL ranking: no line '$pattern'"
        failed=1
    fi
done <<'EOF'
5 endpoints timed, 2 reached from no clk_trk register
^ +1 +0\.994 +10\.117 +9\.500 +0\.617 +1  unit_b\.mult\.multiplier/B0 \(MULT18X18D\)$
^ +unit_a\.flag_TRELLIS_FF_Q/Q \(TRELLIS_FF\)$
^ +2 +2\.856 +8\.255 +7\.500 +0\.755 +2  unit_a\.sum_TRELLIS_FF_Q/DI \(TRELLIS_FF\)$
^ +3 +3\.000 +8\.411 +4\.132 +4\.279 +1  unit_b\.word_TRELLIS_FF_Q/CE \(TRELLIS_FF\)$
^ +4 +8\.136 +2\.975 +2\.400 +0\.575 +1  unit_a\.count_TRELLIS_FF_Q/DI \(TRELLIS_FF\)$
^ +5 +9\.333 +1\.778 +1\.200 +0\.578 +0  unit_b\.product_TRELLIS_FF_Q/DI \(TRELLIS_FF\)$
^unit_b +3 +1 +0\.994  1,3,5$
^unit_a +2 +0 +2\.856  2,4$
EOF
if echo "$output" | grep -q "capture_TRELLIS_FF_Q\|sram_side_TRELLIS_FF_Q"; then
    echo "worst_paths_test: FAIL ranking: a clk_sram register is listed"
    failed=1
fi

# compare the worst path with the critical path of the log
expect match 0 "PASS the worst path matches" "${good[@]}" --match-log
expect other-path 1 "differs from nextpnr's: start cell unit_a.flag_TRELLIS_FF_Q, nextpnr unit_a.count_TRELLIS_FF_Q" \
    --sdf "$inputs/design.sdf" --netlist "$inputs/netlist.json" --log "$cases/other_path.log" --match-log
expect tie 0 "ties with the worst within 2.000 ns" \
    --sdf "$inputs/design.sdf" --netlist "$inputs/netlist.json" --log "$cases/other_path.log" --match-log --tolerance 2.0

# missing and unreadable inputs
expect missing-sdf 1 "FAIL no $inputs/absent.sdf" --sdf "$inputs/absent.sdf" --netlist "$inputs/netlist.json" \
    --log "$cases/routed.log"
expect missing-netlist 1 "FAIL no $inputs/absent.json" --sdf "$inputs/design.sdf" --netlist "$inputs/absent.json" \
    --log "$cases/routed.log"
expect missing-log 1 "FAIL no $cases/absent.log" --sdf "$inputs/design.sdf" --netlist "$inputs/netlist.json" \
    --log "$cases/absent.log"
expect garbled 1 "worst_paths: FAIL .*garbled.sdf:35: unparsed interconnect" --sdf "$inputs/garbled.sdf" \
    --netlist "$inputs/netlist.json" --log "$cases/routed.log"
expect statement 1 "unparsed statement: (RECOVERY" --sdf "$inputs/statement.sdf" --netlist "$inputs/netlist.json" \
    --log "$cases/routed.log"
expect no-target 1 "FAIL no target for clk_trk" --sdf "$inputs/design.sdf" --netlist "$inputs/netlist.json" \
    --log "$cases/no_target.log"

# the netlist must be that of the routed design
expect foreign 1 "1 cells of the SDF are not in the netlist, first unit_b.ram.mem" --sdf "$inputs/design.sdf" \
    --netlist "$inputs/foreign.json" --log "$cases/routed.log"
expect inverted 1 "1 cells take clk_trk inverted" --sdf "$inputs/design.sdf" --netlist "$inputs/inverted.json" \
    --log "$cases/routed.log"
expect moved-clock 1 "the netlist puts unit_b.word_TRELLIS_FF_Q/CLK on clk_sram" --sdf "$inputs/design.sdf" \
    --netlist "$inputs/moved_clock.json" --log "$cases/routed.log"

[ "$failed" -eq 0 ] && echo "worst_paths_test: PASS"
exit "$failed"
