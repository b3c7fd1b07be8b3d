#!/usr/bin/env bash
# Smoke test of the synthesized netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
simulator=${1:-verilator}
case_name=${2:-basic}
build=$root/build/signoff/netlist
for tool in yosys yosys-config iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "netlist_smoke: FAIL $tool is not installed"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5/cells_sim.v
generic=$(yosys-config --datdir)/simcells.v
for file in "$cells" "$generic"; do
    [ -f "$file" ] || { echo "netlist_smoke: FAIL no $file"; exit 1; }
done

# list the RTL in the order of flow/synth.ys
if [ -n "${RTL_FILES:-}" ]; then
    read -r -a rtl <<<"$RTL_FILES"
else
    rtl=(rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/pulse_sync.v rtl/common/ram_2c.v rtl/common/async_fifo.v)
    for folder in video memory track host top; do
        rtl+=(rtl/$folder/*.v)
    done
    rtl+=(rtl/channel.v)
fi
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "netlist_smoke: FAIL RTL file $file missing"; exit 1; }
done

# check the multiplier model, which yosys does not provide
mkdir -p "$build"
iverilog -g2012 -o "$build/mult_check.vvp" -s mult_check tb/signoff/mult_check.v tb/signoff/mult18x18d.v &&
    vvp -n "$build/mult_check.vvp" | grep -q "^PASS mult_check" || { echo "netlist_smoke: FAIL the MULT18X18D model check"; exit 1; }
echo "netlist_smoke: MULT18X18D model matches 4000 products"

# synthesize as the flow does and write the flattened netlist
netlist=$build/talus_top_netlist.v
start=$(date +%s)
echo "netlist_smoke: synthesizing into $netlist"
yosys -q -l "$build/yosys.log" -p "read_verilog -DSYNTHESIS ${rtl[*]}; synth_ecp5 -nowidelut -top talus_top; write_verilog -noattr $netlist" \
    >/dev/null 2>&1 || { tail -20 "$build/yosys.log"; echo "netlist_smoke: FAIL yosys"; exit 1; }
echo "netlist_smoke: synthesized in $(( $(date +%s) - start )) s, $(grep -cE '^  (TRELLIS_FF|LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|EHXPLLL|ODDRX1F) ' "$netlist") cell instances"

# build the simulation where the case runner finds it
# The tristate buffers of the QSPI and SRAM data pins stay generic $_TBUF_ cells, which simcells.v models.
sources=(tb/models/*.v tb/top/tb_top.v "$netlist" "$cells" "$generic" tb/signoff/mult18x18d.v)
start=$(date +%s)
case $simulator in
    verilator)
        sim_dir=$build/sim/verilator-netlist
        mkdir -p "$sim_dir"
        echo "netlist_smoke: building the Verilator simulation"
        # Compile the C++ without optimization, because gcc spends over 20 minutes
        # on each of the largest generated files at -Os.
        verilator --binary --timing -O1 -j 2 --top-module tb_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
            -I"$(dirname "$cells")" --Mdir "$sim_dir" -o Vtb_top "${sources[@]}" \
            >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log"; echo "netlist_smoke: FAIL verilator"; exit 1; }
        ;;
    icarus)
        sim_dir=$build/sim/icarus-netlist
        mkdir -p "$sim_dir"
        echo "netlist_smoke: building the Icarus simulation"
        iverilog -g2012 -I"$(dirname "$cells")" -o "$sim_dir/tb_top.vvp" -s tb_top "${sources[@]}" \
            >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log"; echo "netlist_smoke: FAIL iverilog"; exit 1; }
        ;;
    *)
        echo "usage: flow/signoff/netlist_smoke.sh [verilator|icarus] [CASE]" >&2
        exit 2
        ;;
esac
echo "netlist_smoke: simulation built in $(( $(date +%s) - start )) s"

# run the case against the netlist
start=$(date +%s)
VERIFY_BUILD=$build SIM_TAG=netlist RTL_FILES="$netlist $cells $generic tb/signoff/mult18x18d.v" \
    bash tb/top/run_case.sh "$simulator" "$case_name" ||
    { echo "netlist_smoke: FAIL $case_name on the netlist after $(( $(date +%s) - start )) s"; exit 1; }
echo "netlist_smoke: PASS $case_name on the synthesized netlist in $(( $(date +%s) - start )) s"
