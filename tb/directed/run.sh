#!/usr/bin/env bash
# Directed top-level tests
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=${DIRECTED_BUILD:-$root/build/directed}
simulator=${1:-verilator}
shift || true
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(qspi_reset)

fail() {
    echo "directed: FAIL $*" >&2
    exit 1
}

command -v "$([ "$simulator" = icarus ] && echo iverilog || echo verilator)" >/dev/null || fail "$simulator not found"

# take every model, as the case runner does, so a new cell model reaches both
models=(tb/models/*.v)
rtl=()
for folder in common video memory track host top; do
    for file in rtl/$folder/*.v; do rtl+=("$file"); done
done
rtl+=(rtl/channel.v)
[ -f rtl/top/talus_top.v ] || fail "rtl/top/talus_top.v missing"

for test in "${tests[@]}"; do
    source=tb/directed/tb_$test.v
    [ -f "$source" ] || fail "no testbench $source"
    mkdir -p "$out/$test"
    log=$out/$test/$simulator.log

    # build
    echo "directed: $test: building with $simulator"
    case $simulator in
        icarus)
            iverilog -g2012 -o "$out/$test/tb.vvp" -s "tb_$test" "$source" "${models[@]}" "${rtl[@]}" \
                >"$out/$test/build.log" 2>&1 || { cat "$out/$test/build.log" >&2; fail "$test: iverilog failed"; }
            run=(vvp -n "$out/$test/tb.vvp")
            ;;
        verilator)
            verilator --binary --timing -O2 -j 3 --top-module "tb_$test" --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                -Wno-style --Mdir "$out/$test/verilator" -o "tb_$test" "$source" "${models[@]}" "${rtl[@]}" \
                >"$out/$test/build.log" 2>&1 || { tail -40 "$out/$test/build.log" >&2; fail "$test: verilator failed"; }
            run=("$out/$test/verilator/tb_$test")
            ;;
        *) fail "unknown simulator $simulator" ;;
    esac

    # run
    echo "directed: $test: simulating, log in $log"
    set +e
    "${run[@]}" 2>&1 | tee "$log" | grep -E "^($test|FAIL|pll)"
    status=${PIPESTATUS[0]}
    set -e
    grep -q "^FAIL" "$log" && fail "$test: see $log"
    [ "$status" -eq 0 ] || fail "$test: simulator exited with status $status, see $log"
    grep -qE "^$test: [0-9]+ passed, 0 failed" "$log" || fail "$test: no pass line in $log"
    echo "directed: PASS $test ($simulator)"
done
