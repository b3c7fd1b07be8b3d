#!/usr/bin/env bash
# Common cell unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/common
mkdir -p "$out"
for tool in iverilog vvp yosys yosys-config; do
    command -v "$tool" >/dev/null || { echo "common: FAIL $tool is not installed"; exit 1; }
done

# run the LUT RAM and the block RAM shape of the FIFO
for shape in 16x4 57x9; do
    echo "common: async_fifo $shape under icarus"
    iverilog -g2012 -Ptb_async_fifo.WIDTH="${shape%x*}" -Ptb_async_fifo.DEPTH_LOG2="${shape#*x}" -o "$out/tb_fifo_$shape" \
        tb/unit/common/tb_async_fifo.v rtl/common/async_fifo.v
    vvp -n "$out/tb_fifo_$shape" | tee "$out/icarus_$shape.log"
    grep -q "^fifo: 1 passed, 0 failed" "$out/icarus_$shape.log"
done

# sweep frame start and frame written events over the clk_trk reset release
echo "common: pulse synchronizer events at the reset release under icarus"
iverilog -g2012 -o "$out/tb_pulse_release" tb/unit/common/tb_pulse_release.v rtl/common/pulse_sync.v \
    rtl/common/reset_sync.v rtl/top/reset_ctrl.v rtl/memory/buffer_manager.v
vvp -n "$out/tb_pulse_release" | tee "$out/pulse_release.log" | grep -v '^VCD'
grep -q "^PASS: tb_pulse_release" "$out/pulse_release.log" && ! grep -q FAIL "$out/pulse_release.log" ||
    { echo "common: FAIL pulse synchronizer events at the reset release"; exit 1; }

# take the vendor cells without the DP16KD black box
library=$(yosys-config --datdir)/ecp5
sed -e '/^(\* blackbox \*)$/,/^endmodule/d' -e '/^`include "cells_\(ff\|io\)\.vh"/d' "$library/cells_sim.v" >"$out/cells_sim.v"

# compare the block RAM shapes of the RTL with their synthesized netlist
ram_sources="rtl/common/ram_2c.v rtl/common/async_fifo.v rtl/video/corner_line_buffer.v"
echo "common: synthesizing the block RAM shapes"
yosys -q -l "$out/ram_check.log" -p "read_verilog -DSYNTHESIS tb/signoff/ram_check_design.v $ram_sources;
    synth_ecp5 -nowidelut -top ram_check_design; rename ram_check_design ram_check_netlist;
    write_verilog -noattr $out/ram_check_netlist.v" >/dev/null
echo "common: $(grep -c '^  DP16KD' "$out/ram_check_netlist.v") DP16KD in the netlist," \
    "$(grep -c 'REGMODE_B("OUTREG")' "$out/ram_check_netlist.v") with the output register"

ram_check() {
    local model=$1 name=$2
    iverilog -g2012 -I"$library" -o "$out/$name.vvp" -s ram_check tb/signoff/ram_check.v tb/signoff/ram_check_design.v \
        $ram_sources "$out/ram_check_netlist.v" "$out/cells_sim.v" "$model" >"$out/$name.out" 2>&1 &&
        vvp -n "$out/$name.vvp" >>"$out/$name.out" 2>&1
}

echo "common: DP16KD model against the RTL"
ram_check tb/signoff/dp16kd.v ram_check || { grep -m5 FAIL "$out/ram_check.out"; echo "common: FAIL DP16KD model check"; exit 1; }
grep "^PASS ram_check" "$out/ram_check.out"

# plant an output register that ignores OCEB, which the check must catch
sed 's/else if (OCEB) begin/else begin/' tb/signoff/dp16kd.v >"$out/dp16kd_no_oce.v"
cmp -s tb/signoff/dp16kd.v "$out/dp16kd_no_oce.v" && { echo "common: FAIL the OCEB plant did not apply"; exit 1; }
if ram_check "$out/dp16kd_no_oce.v" ram_check_planted; then
    echo "common: FAIL the planted OCEB fault was not caught"
    exit 1
fi
echo "common: planted fault caught: $(grep -m1 FAIL "$out/ram_check_planted.out")"
echo "common: PASS"
