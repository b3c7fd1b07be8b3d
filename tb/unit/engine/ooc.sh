#!/bin/sh
# Out-of-context timing of the tracking engine
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD_DIR:-$root/build/engine/ooc}
seed=${SEED:-1}
mkdir -p "$work"
cd "$work"

# check the tools and sources
for tool in yosys nextpnr-ecp5 awk; do
    command -v "$tool" >/dev/null || { echo "ooc.sh: FAIL $tool is not installed"; exit 1; }
done
for file in track_mult_block.v track_mult.v engine_pass.v engine_core.v track_engine.v; do
    [ -f "$rtl/track/$file" ] || { echo "ooc.sh: FAIL $rtl/track/$file is missing"; exit 1; }
done

# synthesize the engine alone
echo "ooc.sh: synthesizing track_engine from $rtl"
yosys -q -l synth.log -p "read_verilog -DSYNTHESIS $rtl/track/track_mult_block.v $rtl/track/track_mult.v \
    $rtl/track/engine_pass.v $rtl/track/engine_core.v $rtl/track/track_engine.v; \
    synth_ecp5 -nowidelut -top track_engine -json track_engine.json; tee -o stat.txt stat"
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D" stat.txt | sed 's/^ */    /'

# place and route at 150 MHz
echo "ooc.sh: placing and routing on seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" --threads 1 \
    --freq 150 --json track_engine.json --report report.json --log pnr.log >/dev/null 2>&1 || status=$?

# read the routed figures
# nextpnr exits with 1 when a clock misses, so the figures are read first.
grep -q "Routing complete" pnr.log || { echo "ooc.sh: FAIL nextpnr did not route (status $status), see $work/pnr.log"; exit 1; }
grep -A30 "Device utilisation" pnr.log | grep TRELLIS_COMB | sed 's/^[A-Za-z]*: */    /'
fmax=$(grep "Max frequency for clock" pnr.log | tail -1)
[ -n "$fmax" ] || { echo "ooc.sh: FAIL no routed frequency in $work/pnr.log"; exit 1; }
echo "$fmax" | sed 's/^[A-Za-z]*: */    /'
awk '/Critical path report for clock/ {found = 1} found && /ns logic/ {print "    worst path:" substr($0, 6); exit}' pnr.log
if [ "$status" -ne 0 ] || ! echo "$fmax" | grep -q PASS; then
    echo "ooc.sh: FAIL track_engine does not close at 150 MHz"
    exit 1
fi
echo "ooc.sh: PASS"
