#!/bin/sh
# Buffer manager out-of-context timing at 150 MHz
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUFFERS_OOC_BUILD:-$root/build/buffers/ooc}
mkdir -p "$out"

echo "== synthesis"
yosys -q -l "$out/yosys.log" -p "read_verilog $root/rtl/memory/buffer_manager.v;
    synth_ecp5 -nowidelut -top buffer_manager -json $out/buffer_manager.json;
    tee -o $out/stat.txt stat"

echo "== place and route at 150 MHz"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --freq 150 --json "$out/buffer_manager.json" > "$out/nextpnr.log" 2>&1

grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D' "$out/nextpnr.log" | head -n 4
fmax=$(grep 'Max frequency for clock' "$out/nextpnr.log" | tail -n 1)
echo "$fmax"
echo "$fmax" | grep -q 'PASS at 150.00 MHz' || { echo "FAIL: 150 MHz not met"; exit 1; }
echo "PASS: buffer manager meets 150 MHz out of context"
