#!/usr/bin/env bash
# Run one top-level test case
set -euo pipefail

usage() {
    echo "usage: tb/top/run_case.sh icarus|verilator CASE [plusarg ...]" >&2
    exit 2
}

[ $# -ge 2 ] || usage
simulator=$1
case_name=$2
shift 2
extra=("$@")

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${VERIFY_BUILD:-$root/build/verify}")
case_dir=$root/tests/cases/$case_name
[ -d "$case_name" ] && case_dir=$(cd "$case_name" && pwd) && case_name=$(basename "$case_dir")

fail() {
    echo "run_case: FAIL $case_name ($simulator): $*" >&2
    exit 1
}

need() {
    command -v "$1" >/dev/null 2>&1 || fail "tool $1 not found"
}

[ -f "$case_dir/scenario.txt" ] || fail "no scenario.txt in $case_dir"

# a case can ask for testbench checks with plusargs.txt, one or more plusargs a line
if [ -f "$case_dir/plusargs.txt" ]; then
    while read -r line; do
        line=${line%%#*}
        for word in $line; do extra+=("$word"); done
    done <"$case_dir/plusargs.txt"
    echo "run_case: $case_name: plusargs ${extra[*]}"
fi
case $simulator in
    icarus) need iverilog; need vvp ;;
    verilator) need verilator ;;
    *) usage ;;
esac
need make
need g++
need python3

# build the model and the vectors
echo "run_case: $case_name: building the model"
make -s -C "$root/model" BUILD="$build/model" >/dev/null || fail "model build failed"
model=$build/model/talus_model
[ -x "$model" ] || fail "model binary $model missing"
vectors=$build/vectors/$case_name
rm -rf "$vectors"
mkdir -p "$vectors" "$build/logs"
echo "run_case: $case_name: writing vectors to $vectors"
"$model" vectors --case "$case_dir" --out "$vectors" || fail "model could not write the vectors"
for file in config.txt cam0.hex cam1.hex events.txt expect0.txt expect1.txt; do
    [ -s "$vectors/$file" ] || fail "vector file $file missing or empty"
done
for file in release.txt pyramid0.txt pyramid1.txt; do
    [ -f "$vectors/$file" ] || fail "vector file $file missing"
done

# build the simulation when a source is newer than it
# The RTL runs add the checks that reach into the design by hierarchical names.
tb_sources=("$root"/tb/models/*.v "$root/tb/top/tb_top.v" "$root/tb/top/abort_wait_check.v"
            "$root/tb/top/settings_cut_check.v")
rtl_sources=()
if [ -n "${RTL_FILES:-}" ]; then
    read -r -d "" -a rtl_sources <<<"$RTL_FILES" || true
else
    [ -f "$root/rtl/top/talus_top.v" ] || fail "rtl/top/talus_top.v missing"
    for folder in common video memory track host top; do
        for file in "$root"/rtl/$folder/*.v; do
            [ -f "$file" ] && rtl_sources+=("$file")
        done
    done
    rtl_sources+=("$root/rtl/channel.v")
fi
for file in "${rtl_sources[@]}"; do
    [ -f "$file" ] || fail "RTL file $file missing"
done

stale() {
    local target=$1 source
    [ -e "$target" ] || return 0
    for source in "$root/tb/top/run_case.sh" "${tb_sources[@]}" "${rtl_sources[@]}"; do
        [ "$source" -nt "$target" ] && return 0
    done
    return 1
}

# A caller that built the simulation itself sets SIM_PREBUILT, and the binary is then used as it is.
sim_dir=$build/sim/$simulator${SIM_TAG:+-$SIM_TAG}
mkdir -p "$sim_dir"
rebuild() {
    [ -z "${SIM_PREBUILT:-}" ] && stale "$1"
}
case $simulator in
    icarus)
        binary=$sim_dir/tb_top.vvp
        if rebuild "$binary"; then
            echo "run_case: building the Icarus simulation"
            iverilog -g2012 -DRTL_CHECKS -o "$binary" -s tb_top "${tb_sources[@]}" "${rtl_sources[@]}" \
                >"$sim_dir/build.log" 2>&1 || { cat "$sim_dir/build.log" >&2; fail "iverilog failed"; }
        fi
        run=(vvp -n "$binary")
        ;;
    verilator)
        binary=$sim_dir/Vtb_top
        # The system reset is low from time zero, so without --x-initial-edge
        # its fall is no event, and a sensor side whose clock is stopped at
        # power-up would never be reset as it is in the device.
        if rebuild "$binary"; then
            echo "run_case: building the Verilator simulation"
            verilator --binary --timing -O2 -j 2 --x-initial-edge --top-module tb_top --timescale 1ns/1ps -DRTL_CHECKS -Wno-fatal -Wno-lint \
                -Wno-style --Mdir "$sim_dir" -o Vtb_top "${tb_sources[@]}" "${rtl_sources[@]}" \
                >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log" >&2; fail "verilator failed"; }
        fi
        run=("$binary")
        ;;
esac
[ -x "$binary" ] || [ -f "$binary" ] || fail "simulation binary $binary missing"

simulate() {
    local log=$1
    shift
    echo "run_case: $case_name: simulating with $simulator, log in $log"
    set +e
    "${run[@]}" +vectors="$vectors" "$@" "${extra[@]}" 2>&1 | tee "$log" | grep -E "^(video|sensor|tb|pll|pyramid|abort_wait_check|FAIL|PASS)" | \
        grep -vE "^sensor [01]: frame [0-9]+ starts"
    local status=${PIPESTATUS[0]}
    set -e
    grep -q "^FAIL" "$log" && fail "see $log"
    [ "$status" -eq 0 ] || fail "simulator exited with status $status, see $log"
    grep -q "^PASS tb_top" "$log" || fail "no pass line in $log"
    local camera
    for camera in A B; do
        grep -qE "^pyramid $camera: [0-9]+ frames and [0-9]+ words compared" "$log" ||
            fail "no pyramid check of camera $camera in $log"
    done
    # A simulation that this runner built carries abort_wait_check. The prebuilt
    # ones of the sign-off (netlist, coverage, rates) are built without it.
    if [ -z "${SIM_PREBUILT:-}" ]; then
        local channel
        for channel in A B; do
            grep -q "^abort_wait_check $channel: [0-9]* exits" "$log" || fail "no abort wait check of channel $channel in $log"
        done
    fi
}

# A case with a two_run.txt first records its timed-out slots, and a case
# with frames of unknown outcome in release windows first records whether
# each was forwarded. The second run compares against a model that knows them.
record=()
model_inputs=()
if [ -f "$case_dir/two_run.txt" ]; then
    timeouts=$vectors/timeouts.txt
    record+=(+record_timeouts="$timeouts")
fi
if grep -qE " -1$" "$vectors/release.txt"; then
    outcomes=$vectors/outcomes.txt
    record+=(+record_outcomes="$outcomes")
fi
if [ ${#record[@]} -gt 0 ]; then
    rm -f "${timeouts:-}" "${outcomes:-}"
    simulate "$build/logs/$case_name-$simulator-record.log" "${record[@]}"
    if [ -n "${timeouts:-}" ]; then
        [ -f "$timeouts" ] || fail "the first run wrote no $timeouts"
        echo "run_case: $case_name: $(wc -l <"$timeouts") timed-out records"
        model_inputs+=(--timeouts "$timeouts")
    fi
    if [ -n "${outcomes:-}" ]; then
        [ -f "$outcomes" ] || fail "the first run wrote no $outcomes"
        echo "run_case: $case_name: $(wc -l <"$outcomes") outcomes recorded"
        model_inputs+=(--outcomes "$outcomes")
    fi
    echo "run_case: $case_name: rebuilding the vectors"
    "$model" vectors --case "$case_dir" --out "$vectors" "${model_inputs[@]}" ||
        fail "model could not read ${model_inputs[*]}"
    ! grep -qE " -1$" "$vectors/release.txt" || fail "a frame in a release window still has no outcome"
fi
# check the expected records, and the requirements of the case in records.txt
require=()
[ -f "$case_dir/records.txt" ] && require=(--require "$case_dir/records.txt")
python3 "$root/tb/top/record_fields.py" "$vectors" "${require[@]}" || fail "the expected records do not meet the case"

simulate "$build/logs/$case_name-$simulator.log"
echo "run_case: PASS $case_name ($simulator)"
