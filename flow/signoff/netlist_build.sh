#!/usr/bin/env bash
# Netlist simulation build
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
simulator=${1:-verilator}
case $simulator in
    verilator | icarus) ;;
    *) echo "usage: flow/signoff/netlist_build.sh [verilator|icarus]" >&2; exit 2 ;;
esac
build=${SIGNOFF_BUILD:-$root/build/signoff}/netlist
json=${NETLIST_JSON:-$root/build/synth/talus_top.json}
for tool in yosys yosys-config iverilog vvp verilator python3 make g++; do
    command -v "$tool" >/dev/null || { echo "netlist_build: FAIL $tool is not installed"; exit 1; }
done
[ -s "$json" ] || { echo "netlist_build: FAIL no netlist $json, run make synth first"; exit 1; }
library=$(yosys-config --datdir)/ecp5
for file in cells_sim.v common_sim.vh ccu2c_sim.vh; do
    [ -f "$library/$file" ] || { echo "netlist_build: FAIL no $library/$file"; exit 1; }
done

# join the vendor cells without DP16KD and TRELLIS_IO
# yosys ships DP16KD as an empty black box, so a netlist simulated with it
# reads nothing from any block RAM. Its TRELLIS_IO compares T with z, which
# Verilator rejects as a tristate port, so tb/signoff/dp16kd.v and
# tb/signoff/trellis_io.v stand in for both. The includes of cells_ff.vh and
# cells_io.vh are dropped, because the netlist holds none of their wrappers
# and their BB and pin registers would clash with those of tb/models.
mkdir -p "$build"
cells=$build/cells_sim.v
{
    sed -e '/^`ifndef NO_INCLUDES/,/^`endif/d' -e '/^(\* keep \*)$/,/^endmodule/d' "$library/common_sim.vh"
    cat "$library/ccu2c_sim.vh"
    sed -e '/^`include/d' -e '/^`ifndef NO_INCLUDES/,/^`endif/d' -e '/^(\* blackbox \*)$/,/^endmodule/d' "$library/cells_sim.v"
} >"$cells"
if grep -qE 'blackbox|`include|^module (DP16KD|TRELLIS_IO|BB)\b' "$cells"; then
    echo "netlist_build: FAIL $cells still holds a black box, an include or a replaced cell"
    exit 1
fi
for cell in LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4; do
    grep -q "^module $cell\b" "$cells" || { echo "netlist_build: FAIL $cells lost $cell"; exit 1; }
done

# check the multiplier model, which yosys does not provide, against the registered multiplier of the RTL
iverilog -g2012 -o "$build/mult_check.vvp" -s mult_check tb/signoff/mult_check.v tb/signoff/mult18x18d.v \
    rtl/track/track_mult.v rtl/track/track_mult_block.v &&
    vvp -n "$build/mult_check.vvp" | grep -q "^PASS mult_check" || { echo "netlist_build: FAIL the MULT18X18D model check"; exit 1; }
echo "netlist_build: MULT18X18D model matches 4000 products and the registered multiplier of the RTL"

# check the block RAM model against the RTL of the design's memory shapes
ram_sources=(rtl/common/ram_2c.v rtl/common/async_fifo.v rtl/video/corner_line_buffer.v)
yosys -q -l "$build/ram_check.log" -p "read_verilog -DSYNTHESIS tb/signoff/ram_check_design.v ${ram_sources[*]};
    synth_ecp5 -nowidelut -top ram_check_design; rename ram_check_design ram_check_netlist;
    write_verilog -noattr $build/ram_check_netlist.v" >/dev/null 2>&1 ||
    { tail -20 "$build/ram_check.log"; echo "netlist_build: FAIL yosys on the block RAM check"; exit 1; }
iverilog -g2012 -o "$build/ram_check.vvp" -s ram_check tb/signoff/ram_check.v tb/signoff/ram_check_design.v \
    "${ram_sources[@]}" "$build/ram_check_netlist.v" "$cells" tb/signoff/dp16kd.v >"$build/ram_check.out" 2>&1 &&
    vvp -n "$build/ram_check.vvp" >>"$build/ram_check.out" 2>&1 && grep -q "^PASS ram_check" "$build/ram_check.out" ||
    { grep -m5 FAIL "$build/ram_check.out"; echo "netlist_build: FAIL the DP16KD model check"; exit 1; }
echo "netlist_build: DP16KD model matches the RTL on $(grep -c '^  DP16KD' "$build/ram_check_netlist.v") block RAMs," \
    "$(grep -o '[0-9]* reads match' "$build/ram_check.out")"

# check the pin buffer against the BB of the RTL, with its registers and the input delay
pin_models=(tb/models/bb.v tb/models/delayg.v tb/models/ifs1p3dx.v tb/models/ofs1p3dx.v tb/models/ofs1p3bx.v)
yosys -q -l "$build/io_check.log" -p "read_verilog -DSYNTHESIS tb/signoff/io_check_design.v;
    synth_ecp5 -nowidelut -top io_check_design; rename io_check_design io_check_netlist;
    write_verilog -noattr $build/io_check_netlist.v" >/dev/null 2>&1 ||
    { tail -20 "$build/io_check.log"; echo "netlist_build: FAIL yosys on the pin check"; exit 1; }
io_sources=(tb/signoff/io_check.v tb/signoff/io_check_design.v "${pin_models[@]}" "$build/io_check_netlist.v" "$cells"
            tb/signoff/trellis_io.v)
iverilog -g2012 -o "$build/io_check.vvp" -s io_check "${io_sources[@]}" >"$build/io_check.out" 2>&1 &&
    vvp -n "$build/io_check.vvp" >>"$build/io_check.out" 2>&1 && grep -q "^PASS io_check" "$build/io_check.out" ||
    { grep -m5 FAIL "$build/io_check.out"; echo "netlist_build: FAIL the TRELLIS_IO model check"; exit 1; }

# elaborate the same check in Verilator, which refused the tristate of the vendor model
verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module io_check "${io_sources[@]}" \
    >"$build/io_check_verilator.log" 2>&1 ||
    { grep -m5 Error "$build/io_check_verilator.log"; echo "netlist_build: FAIL Verilator on the pin check"; exit 1; }
echo "netlist_build: TRELLIS_IO model matches the BB of the RTL on $(grep -c '^  TRELLIS_IO' "$build/io_check_netlist.v")" \
    "pins and $(grep -c '^  DELAYG' "$build/io_check_netlist.v") delayed inputs, $(grep -o '[0-9]* samples match' "$build/io_check.out")"

# write the netlist of the flow as Verilog
# The netlist is the one that make synth wrote for place and route, so the
# simulation sees the same merged flops and reset nets as the bitstream.
netlist=$build/talus_top_netlist.v
start=$(date +%s)
echo "netlist_build: writing $json as $netlist"
yosys -q -l "$build/export.log" -p "read_json $json; write_verilog -noattr $netlist" >/dev/null 2>&1 ||
    { tail -20 "$build/export.log"; echo "netlist_build: FAIL yosys could not read $json"; exit 1; }
grep -q "^module talus_top(" "$netlist" || { echo "netlist_build: FAIL $netlist holds no talus_top"; exit 1; }
echo "netlist_build: netlist written in $(( $(date +%s) - start )) s, $(grep -cE '^  (TRELLIS_FF|LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|TRELLIS_IO|DELAYG|EHXPLLL|ODDRX1F) ' "$netlist") cell instances"

# stop on a netlist cell that no model defines
# tb/models supplies EHXPLLL, ODDRX1F and DELAYG as in the RTL run. DELAYG
# keeps its fixed delay of DEL_VALUE taps of 25 ps, so the capture flops see
# the sensor data exactly as late as in the RTL run.
models=("$cells" tb/signoff/trellis_io.v tb/signoff/mult18x18d.v tb/signoff/dp16kd.v)
python3 - "$netlist" tb/models/*.v "${models[@]}" <<'EOF'
import re
import sys

netlist, models = sys.argv[1], sys.argv[2:]
defined = set()
for name in models:
    with open(name, errors="replace") as handle:
        defined.update(re.findall(r"^\s*module\s+(\\?[\w$]+)", handle.read(), re.M))
used = {}
keywords = {"wire", "reg", "assign", "input", "output", "inout", "module"}
with open(netlist, errors="replace") as handle:
    for line in handle:
        match = re.match(r"^  (\\?[A-Za-z_$][\w$]*)\s+(#\(|\\?\S+\s*\()", line)
        if match and match.group(1) not in keywords:
            used[match.group(1)] = used.get(match.group(1), 0) + 1
missing = sorted(cell for cell in used if cell not in defined)
print("netlist_build: cells " + ", ".join("%d %s" % (used[cell], cell) for cell in sorted(used)))
if missing:
    print("netlist_build: FAIL no simulation model for " + ", ".join(missing))
    sys.exit(1)
EOF

# build the simulation where the case runner finds it
sources=(tb/models/*.v tb/top/tb_top.v "$netlist" "${models[@]}")
start=$(date +%s)
case $simulator in
    verilator)
        sim_dir=$build/sim/verilator-netlist
        mkdir -p "$sim_dir"
        echo "netlist_build: building the Verilator simulation"
        # Compile the C++ without optimization, because gcc spends over 20 minutes
        # on each of the largest generated files at -Os.
        verilator --binary --timing --x-initial-edge -O1 -j 3 --top-module tb_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
            --Mdir "$sim_dir" -o Vtb_top "${sources[@]}" \
            >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log"; echo "netlist_build: FAIL verilator"; exit 1; }
        ;;
    icarus)
        sim_dir=$build/sim/icarus-netlist
        mkdir -p "$sim_dir"
        echo "netlist_build: building the Icarus simulation"
        iverilog -g2012 -o "$sim_dir/tb_top.vvp" -s tb_top "${sources[@]}" \
            >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log"; echo "netlist_build: FAIL iverilog"; exit 1; }
        ;;
esac
echo "netlist_build: simulation built in $(( $(date +%s) - start )) s"

echo "netlist_build: PASS $simulator simulation of $json"
