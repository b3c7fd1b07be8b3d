#!/bin/bash
# Point table unit test under Icarus and Verilator.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TABLE_BUILD:-$root/build/table/unit}
here=$root/tb/unit/table
rtl_dir=${TABLE_RTL:-$root/rtl/track}
rtl="$rtl_dir/point_table.v $rtl_dir/table_fifo.v $rtl_dir/table_ram.v $rtl_dir/track_mult.v"
sims=${TABLE_SIMS:-icarus verilator}
tb="$here/point_table_tb.v $here/engine_stub.v"
status=0

for tool in iverilog vvp verilator python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

mkdir -p "$build"

echo "== lint"
if ! verilator --lint-only -Wall --top-module point_table $rtl; then
    echo "FAIL: lint"
    status=1
fi

echo "== build model harness"
model=$build/table_model
if ! g++ -O2 -std=c++17 -Wall -Wextra -I"$root/model" -o "$model" "$here/table_model.cpp" \
        "$root/model/batch.cpp" "$root/model/talus_model.cpp"; then
    echo "FAIL: model harness build"
    exit 1
fi

echo "== build icarus"
if ! iverilog -g2005 -Wall -o "$build/table_tb.vvp" -s point_table_tb $tb $rtl; then
    echo "FAIL: icarus build"
    exit 1
fi

echo "== build verilator"
if [[ " $sims " != *" verilator "* ]]; then
    echo "skipped on request"
elif ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module point_table_tb -Mdir "$build/obj_dir" -o table_tb $tb $rtl > "$build/verilator.log" 2>&1; then
    tail -20 "$build/verilator.log"
    echo "FAIL: verilator build"
    exit 1
fi

# Cases are plain files, because every folder under tests/cases is a model scenario.
cases=${TABLE_CASES:-$(ls "$root"/tests/cases/table_*.txt)}
for case in $cases; do
    name=$(basename "$case" .txt)
    out=$build/$name
    echo "== $name"
    rm -rf "$out"
    mkdir -p "$out"
    if ! python3 "$here/table_check.py" generate "$case" "$out"; then
        status=1
        continue
    fi
    for sim in $sims; do
        mkdir -p "$out/$sim"
        cp "$out"/batches.txt "$out"/cand.hex "$out"/script.hex "$out/$sim/"
        echo "-- $name on $sim"
        if [ $sim = icarus ]; then
            (cd "$out/$sim" && timeout 1200 vvp -n "$build/table_tb.vvp" > sim.log 2>&1)
        else
            (cd "$out/$sim" && timeout 1200 "$build/obj_dir/table_tb" > sim.log 2>&1)
        fi
        tail -1 "$out/$sim/sim.log"
        if ! python3 "$here/table_check.py" check "$case" "$out/$sim" "$out/$sim/table.log" --model "$model"; then
            status=1
        fi
    done
    if [ "$sims" = "icarus verilator" ] && ! cmp -s "$out/icarus/table.log" "$out/verilator/table.log"; then
        echo "FAIL $name: Icarus and Verilator logs differ"
        status=1
    fi
done

if [ $status = 0 ]; then
    echo "point table unit test: PASS"
else
    echo "point table unit test: FAIL"
fi
exit $status
