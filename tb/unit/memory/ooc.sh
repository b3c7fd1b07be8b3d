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
    shift 2
    # Out of context there are no pads, so the pin registers are timed as fabric flops.
    yosys -q -l "${unit}_synth.log" -p "read_verilog $*; synth_ecp5 -nowidelut -top $unit; \
        setattr -unset syn_useioff t:TRELLIS_FF; write_json $unit.json; tee -o ${unit}_stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --freq "$freq" --pre-pack "$work/clocks.py" --json "$unit.json" --report "${unit}_report.json" \
        > "${unit}_pnr.log" 2>&1 || status=1
    grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:" "${unit}_pnr.log" | sed 's/^Info: */    /'
    routed=$(grep -n "Max frequency" "${unit}_pnr.log" | tail -1 | cut -d: -f1)
    clocks=$(grep -c "Max frequency" "${unit}_pnr.log")
    grep -E "Max frequency" "${unit}_pnr.log" | tail -$((clocks / 2)) | sed 's/^[A-Za-z]*: */    /'
    if [ -z "$routed" ] || grep "Max frequency" "${unit}_pnr.log" | tail -$((clocks / 2)) | grep -q "FAIL at"; then
        echo "    FAIL: $unit does not close at $freq MHz"
        status=1
    fi
}

# The memory path holds the write, request and response FIFOs between the
# controller and the fetch unit, as in the channel, so the FIFO flags are
# timed with the logic that reads them.
cat > clocks.py <<'PY'
ctx.addClock("clk_sram", 200)
ctx.addClock("clk_trk", 150)
ctx.addClock("pclk", 150)
PY

time_unit sram_ctrl 200 "$root/rtl/memory/sram_ctrl.v"
time_unit patch_fetch 150 "$root/rtl/memory/patch_fetch.v"
time_unit memory_path 200 "$root/tb/unit/memory/memory_path.v" "$root/rtl/memory/patch_fetch.v" \
    "$root/rtl/memory/sram_ctrl.v" "$root/rtl/common/async_fifo.v"

[ $status -eq 0 ] && echo "ooc.sh: PASS" || echo "ooc.sh: FAIL"
exit $status
