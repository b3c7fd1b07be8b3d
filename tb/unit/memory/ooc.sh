#!/bin/sh
# Out-of-context timing of the memory units
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/memory/ooc}
mkdir -p "$work"
cd "$work"
status=0

# synthesize, place and route one unit at its target
time_unit() {
    unit=$1
    freq=$2
    echo "ooc.sh: $unit at $freq MHz"
    yosys -q -l "${unit}_synth.log" -p "read_verilog $root/rtl/memory/$unit.v; synth_ecp5 -nowidelut -top $unit -json $unit.json; tee -o ${unit}_stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --freq "$freq" --json "$unit.json" --report "${unit}_report.json" > "${unit}_pnr.log" 2>&1 || status=1
    grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:" "${unit}_pnr.log" | sed 's/^Info: */    /'
    grep -E "Max frequency|Max delay" "${unit}_pnr.log" | tail -3 | sed 's/^[A-Za-z]*: */    /'
    if ! grep -q "Max frequency.*PASS" "${unit}_pnr.log" || grep -q "FAIL at" "${unit}_pnr.log"; then
        echo "    FAIL: $unit does not close at $freq MHz"
        status=1
    fi
}

time_unit sram_ctrl 200
time_unit patch_fetch 120

[ $status -eq 0 ] && echo "ooc.sh: PASS" || echo "ooc.sh: FAIL"
exit $status
