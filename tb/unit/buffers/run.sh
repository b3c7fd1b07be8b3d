#!/bin/sh
# Buffer manager unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUFFERS_BUILD:-$root/build/buffers/unit}
tb="$root/tb/unit/buffers/tb_buffer_manager.v"
rtl="$root/rtl/memory/buffer_manager.v"
mode=${1:-all}
failures=0

mkdir -p "$build" || exit 1
for tool in iverilog vvp verilator; do
    command -v $tool >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

# Run the testbench on one copy of the RTL and report its verdict.
run_icarus() {
    name=$1
    source=$2
    echo "== $name: Icarus"
    iverilog -g2005 -Wall -o "$build/$name.vvp" -s tb_buffer_manager "$tb" "$source" \
        > "$build/$name.icarus.build.log" 2>&1 || { echo "   build failed"; return 2; }
    timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.icarus.log" 2>&1
    grep '^case\|^PASS\|^FAIL' "$build/$name.icarus.log" | tail -n 4
    grep -q '^PASS:' "$build/$name.icarus.log" && ! grep -q '^FAIL' "$build/$name.icarus.log"
}

run_verilator() {
    name=$1
    source=$2
    echo "== $name: Verilator"
    verilator --binary --timing -Wall -Wno-fatal -O2 --top-module tb_buffer_manager \
        -Mdir "$build/$name.verilator" -o tb "$tb" "$source" \
        > "$build/$name.verilator.build.log" 2>&1 || { echo "   build failed"; return 2; }
    timeout 600 "$build/$name.verilator/tb" > "$build/$name.verilator.log" 2>&1
    grep '^PASS\|^FAIL' "$build/$name.verilator.log" | tail -n 2
    grep -q '^PASS:' "$build/$name.verilator.log" && ! grep -q '^FAIL' "$build/$name.verilator.log"
}

# lint
echo "== lint"
verilator --lint-only -Wall "$rtl" > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; failures=$((failures + 1)); }

if [ "$mode" = all ] || [ "$mode" = sim ]; then
    run_icarus clean "$rtl" || failures=$((failures + 1))
    run_verilator clean "$rtl" || failures=$((failures + 1))
fi

# Planted faults in copies of the RTL, each of which the testbench must catch.
plant() {
    name=$1
    from=$2
    to=$3
    sed "s/$from/$to/" "$rtl" > "$build/$name.v"
    if cmp -s "$rtl" "$build/$name.v"; then
        echo "FAIL: fault $name did not apply"
        failures=$((failures + 1))
        return
    fi
    if run_icarus "$name" "$build/$name.v"; then
        echo "FAIL: fault $name was not caught"
        failures=$((failures + 1))
    else
        echo "   fault $name caught"
    fi
}

if [ "$mode" = all ] || [ "$mode" = faults ]; then
    plant no_frame_start_abort "older_frame      <= next_frame - 12'd1" "older_frame      <= next_frame - 12'd2"
    plant no_owed_marker "if (written_owed != 2'd0)" "if (1'b0)"
    plant no_skip_at_frame_end "if (pend_valid) begin" "if (1'b0) begin"
    plant publish_before_block_start "if (blk_taken)" "if (1'b1)"
    plant release_before_hold_off "abort_state <= AB_HOLD;" "abort_state <= AB_HOLD; pclk_reset_request <= 1'b0; sram_flush <= 1'b0;"
fi

if [ "$failures" -ne 0 ]; then
    echo "FAIL: buffer manager unit test, $failures failures"
    exit 1
fi
echo "PASS: buffer manager unit test"
