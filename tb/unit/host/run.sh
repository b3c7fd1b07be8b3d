#!/usr/bin/env bash
# QSPI slave and register block unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/host
mkdir -p "$out"
models="tb/models/ofs1p3dx.v tb/models/ofs1p3bx.v"

echo "host: icarus"
iverilog -g2012 -o "$out/tb_icarus" tb/unit/host/tb_host.v rtl/host/qspi_slave.v rtl/host/reg_block.v $models
vvp -n "$out/tb_icarus" | tee "$out/icarus.log"
grep -q "^host: 9 passed, 0 failed" "$out/icarus.log"

echo "host: verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_host -Mdir "$out/verilator" \
    -o tb_host tb/unit/host/tb_host.v rtl/host/qspi_slave.v rtl/host/reg_block.v $models > "$out/verilator_build.log"
"$out/verilator/tb_host" | tee "$out/verilator.log"
grep -q "^host: 9 passed, 0 failed" "$out/verilator.log"
