#!/bin/bash
# Point table out of context: synthesis, placement and routing at 150 MHz.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TABLE_OOC_BUILD:-$root/build/table/ooc}
freq=${TABLE_OOC_FREQ:-150}
rtl=$root/rtl/track
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

echo "== synthesis"
yosys -q -l "$build/synth.log" -p "read_verilog $rtl/table_ram.v $rtl/table_fifo.v $rtl/track_mult.v $rtl/track_mult_block.v $rtl/point_table.v; \
    synth_ecp5 -nowidelut -top point_table -json $build/point_table.json; tee -o $build/synth_stat.txt stat" \
    || { echo "FAIL: synthesis"; exit 1; }

echo "== place and route at $freq MHz"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq "$freq" \
    --json "$build/point_table.json" --log "$build/pnr.log" > /dev/null 2>&1 \
    || { echo "FAIL: nextpnr"; tail -5 "$build/pnr.log"; exit 1; }

# Each camera channel holds one point table, so one instance gets half of the
# unit budget of 3,500 LUTs, 6 block RAMs and 2 multipliers.
python3 - "$build/pnr.log" "$freq" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
target = float(sys.argv[2])
fmax = re.findall(r"Max frequency for clock 'clk': ([0-9.]+) MHz", text)
used = {}
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
    found = re.findall(rf"{cell}:\s+(\d+)/", text)
    if not found:
        sys.exit(f"FAIL: no {cell} line in the nextpnr log")
    used[cell] = int(found[-1])
if not fmax:
    sys.exit("FAIL: no Fmax line in the nextpnr log")
final = float(fmax[-1])
print(f"Fmax {final:.2f} MHz (target {target:.0f})")
for cell, count in used.items():
    print(f"{cell:13s} {count}")
limits = {"TRELLIS_COMB": 1750, "DP16KD": 3, "MULT18X18D": 1}
failed = [f"{cell} {used[cell]} > {limit}" for cell, limit in limits.items() if used[cell] > limit]
if final < target:
    failed.append(f"Fmax {final:.2f} < {target:.0f} MHz")
if failed:
    sys.exit("FAIL: " + ", ".join(failed))
print("point table out of context: PASS")
PY
