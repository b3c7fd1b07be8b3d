#!/usr/bin/env bash
# Corner detector unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${CORNER_BUILD:-$root/build/corner}
rtl_dir=${CORNER_RTL:-$root/rtl/video}
rtl="$rtl_dir/corner_detector.v $rtl_dir/corner_roi.v $rtl_dir/corner_line_buffer.v"
cases="basic region wide sequence"

for tool in python3 g++ iverilog vvp verilator; do
    command -v "$tool" > /dev/null || { echo "corner: $tool not found"; exit 1; }
done
mkdir -p "$build"

echo "corner: writing vectors"
python3 "$here/corner_cases.py" "$build/vectors"

# check the reference tables against the bit-exact model
echo "corner: building the model tables"
g++ -O2 -std=c++17 -I "$root/model" -o "$build/model_tables" "$here/model_tables.cpp" "$root/model/talus_model.cpp"
for case in $cases; do
    "$build/model_tables" "$build/vectors/$case" > "$build/model-$case.hex"
    if ! cmp -s "$build/model-$case.hex" "$build/vectors/$case/expect.hex"; then
        echo "corner: model and reference differ in $case"
        diff "$build/model-$case.hex" "$build/vectors/$case/expect.hex" | head -10
        exit 1
    fi
    echo "corner: model $case: $(wc -l < "$build/model-$case.hex") entries agree with the reference"
done

echo "corner: lint"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module corner_detector $rtl

echo "corner: building the Icarus testbench"
iverilog -g2005 -o "$build/tb_icarus" "$here/tb_corner.v" $rtl

echo "corner: building the Verilator testbench"
verilator --binary --timing -Wno-WIDTH -Wno-INITIALDLY -O2 --top-module tb_corner \
    -Mdir "$build/verilator" -o tb_corner "$here/tb_corner.v" $rtl > "$build/verilator-build.log" 2>&1 \
    || { tail -20 "$build/verilator-build.log"; exit 1; }

# run every case on both simulators
failed=0
simulate() {
    local simulator=$1 case=$2
    shift 2
    local log="$build/$simulator-$case.log"
    "$@" +vectors="$build/vectors/$case" > "$log" 2>&1 || true
    if grep -q "^RESULT PASS" "$log"; then
        echo "corner: $simulator $case: $(grep '^RESULT' "$log")"
    else
        echo "corner: $simulator $case FAILED, see $log"
        grep -E "^ERROR|^RESULT" "$log" | head -20 || true
        failed=1
    fi
}

for case in $cases; do
    simulate icarus "$case" vvp -n "$build/tb_icarus"
    simulate verilator "$case" "$build/verilator/tb_corner"
done

if [ "$failed" -ne 0 ]; then
    echo "corner: FAILED"
    exit 1
fi
echo "corner: all cases passed"
