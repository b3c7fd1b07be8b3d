#!/bin/sh
# Memory unit tests under Icarus and Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/memory/sim}
here=$root/tb/unit/memory
rtl=$root/rtl
mkdir -p "$work"
cd "$work"

for tool in iverilog vvp verilator; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

models=$root/tb/models
io_cells="$models/ifs1p3dx.v $models/ofs1p3dx.v $models/ofs1p3bx.v"
sram_files="$here/tb_sram_ctrl.v $here/sram_model.v $rtl/memory/sram_ctrl.v $rtl/common/async_fifo.v $rtl/common/reset_sync.v $io_cells"
fetch_files="$here/tb_patch_fetch.v $rtl/memory/patch_fetch.v"
status=0

# run one simulation and look for its PASS line
check() {
    name=$1
    shift
    echo "run.sh: $name"
    if timeout 1200 "$@" > "$name.log" 2>&1 && grep -q "^PASS" "$name.log"; then
        grep -E "^tb_|^PASS" "$name.log" | sed 's/^/    /'
    else
        grep -E "^tb_|FAIL|rror" "$name.log" | head -20 | sed 's/^/    /'
        echo "    FAIL (log in $work/$name.log)"
        status=1
    fi
}

echo "run.sh: lint"
verilator --lint-only -Wall -Wno-SYMRSVDWORD -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-PROCASSINIT --timescale 1ns/1ps --top-module sram_ctrl \
    "$rtl/memory/sram_ctrl.v" $io_cells || status=1
verilator --lint-only -Wall -Wno-SYMRSVDWORD -Wno-UNUSEDSIGNAL "$rtl/memory/patch_fetch.v" || status=1

echo "run.sh: Icarus builds"
iverilog -g2005 -o tb_sram_ctrl.vvp -s tb_sram_ctrl $sram_files || status=1
iverilog -g2005 -o tb_sram_ctrl_late.vvp -s tb_sram_ctrl -Ptb_sram_ctrl.SEED=3 \
    -Ptb_sram_ctrl.READ_PHASE=1111 $sram_files || status=1
iverilog -g2005 -o tb_patch_fetch.vvp -s tb_patch_fetch $fetch_files || status=1
check icarus_sram_ctrl vvp -n tb_sram_ctrl.vvp
check icarus_sram_ctrl_late vvp -n tb_sram_ctrl_late.vvp
check icarus_patch_fetch vvp -n tb_patch_fetch.vvp

echo "run.sh: Verilator builds"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sram_ctrl \
    -GSEED=7 -Mdir vl_sram $sram_files > vl_sram.log 2>&1 || { echo "    FAIL (see vl_sram.log)"; status=1; }
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_patch_fetch \
    -GSEED=7 -GPATCHES=200 -Mdir vl_fetch $fetch_files > vl_fetch.log 2>&1 || { echo "    FAIL (see vl_fetch.log)"; status=1; }
check verilator_sram_ctrl ./vl_sram/Vtb_sram_ctrl
check verilator_patch_fetch ./vl_fetch/Vtb_patch_fetch

# Plant a fault in a copy of the fetch unit and expect the testbench to fail
plant() {
    name=$1
    sed "s/$2/$3/" "$rtl/memory/patch_fetch.v" > "$name.v"
    if cmp -s "$rtl/memory/patch_fetch.v" "$name.v"; then
        echo "run.sh: fault $name did not apply"
        status=1
        return
    fi
    echo "run.sh: fault $name"
    if ! iverilog -g2005 -o "$name.vvp" -s tb_patch_fetch -Ptb_patch_fetch.PATCHES=10 "$here/tb_patch_fetch.v" "$name.v"; then
        echo "    FAIL: $name does not build"
        status=1
    elif timeout 1200 vvp -n "$name.vvp" > "$name.log" 2>&1 && grep -q "^PASS" "$name.log"; then
        echo "    FAIL: $name was not caught (log in $work/$name.log)"
        status=1
    else
        grep -E "FAIL|drain|engine [0-9]" "$name.log" | head -2 | sed 's/^/    /'
        echo "    caught"
    fi
}

# Hold the grant off by aborting alone, which grants a request that the
# engine dropped at the abort, or by abort alone, which grants during the
# drain and loses the patch.
plant grant_after_abort "\\(!accept \\&\\& \\)!stop)" "\\1!aborting)"
plant grant_in_drain "\\(!accept \\&\\& \\)!stop)" "\\1!abort)"

if [ $status -eq 0 ]; then
    echo "run.sh: PASS"
else
    echo "run.sh: FAIL"
fi
exit $status
