#!/usr/bin/env bash
# Common cell unit test
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/common
mkdir -p "$out"

echo "common: async_fifo under icarus"
iverilog -g2012 -o "$out/tb_fifo" tb/unit/common/tb_async_fifo.v rtl/common/async_fifo.v
vvp -n "$out/tb_fifo" | tee "$out/icarus.log"
grep -q "^fifo: 1 passed, 0 failed" "$out/icarus.log"
