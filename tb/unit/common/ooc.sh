#!/bin/sh
# Out-of-context timing of the write FIFO read side
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/common/ooc}
seed=${SEED:-1}
mkdir -p "$work"
cd "$work"
for tool in yosys nextpnr-ecp5 awk; do
    command -v "$tool" >/dev/null || { echo "ooc.sh: FAIL $tool is not installed"; exit 1; }
done

# constrain every clock of the wrapper
# clk_sram gets a third over its 150 MHz target, the other clocks stay at
# their own targets because only the clk_sram side is being timed here.
cat > clocks.py <<'PY'
ctx.addClock("clk_sram", 200)
ctx.addClock("clk_sram_rd", 200)
ctx.addClock("clk_trk", 90)
ctx.addClock("pclk", 80)
PY

echo "ooc.sh: synthesizing fifo_path"
yosys -q -l synth.log -p "read_verilog -DSYNTHESIS $root/tb/unit/common/fifo_path.v $root/rtl/common/async_fifo.v \
    $root/rtl/memory/sram_ctrl.v; synth_ecp5 -nowidelut -top fifo_path -json fifo_path.json; tee -o stat.txt stat"
grep -E "DP16KD|TRELLIS_FF|LUT4" stat.txt | sed 's/^ */    /'

echo "ooc.sh: placing and routing on seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" --threads 1 \
    --pre-pack clocks.py --json fifo_path.json --report report.json --log pnr.log >/dev/null 2>&1 || status=$?

# read the routed figures
# nextpnr exits with 1 when a clock misses, so the figures are read first.
grep -q "Routing complete" pnr.log || { echo "ooc.sh: FAIL nextpnr did not route (status $status), see $work/pnr.log"; exit 1; }
clocks=$(grep -c "Max frequency for clock" pnr.log || true)
[ "$clocks" -gt 0 ] || { echo "ooc.sh: FAIL no routed frequency in $work/pnr.log"; exit 1; }
grep "Max frequency for clock" pnr.log | tail -$((clocks / 2)) | sed 's/^[A-Za-z]*: */    /'
awk '/Critical path report for clock .clk_sram/ {found = 1} found && /ns logic/ {print "    worst clk_sram path:" substr($0, 6); exit}' pnr.log
if [ "$status" -ne 0 ] || ! grep "Max frequency for clock" pnr.log | tail -$((clocks / 2)) | grep -q "clk_sram'.*PASS"; then
    echo "ooc.sh: FAIL clk_sram does not close at 200 MHz"
    exit 1
fi
echo "ooc.sh: PASS"
