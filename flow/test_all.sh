#!/usr/bin/env bash
# Run every CI check, side by side where they are independent
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
logs=$root/build/test
rm -rf "$logs"
mkdir -p "$logs"
jobs_max=${JOBS:-12}

passed=0
failed=0
failures=()

# run one named check in the background, keeping its log
start_check() {
    local name=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do sleep 1; done
    echo "test: start $name"
    ( start=$(date +%s)
      "$@" > "$logs/$name.log" 2>&1
      status=$?
      echo "$status $(( $(date +%s) - start ))" > "$logs/$name.status" ) &
}

# collect the results of the checks started so far
collect() {
    wait
    for status_file in "$logs"/*.status; do
        [ -f "$status_file" ] || continue
        name=$(basename "$status_file" .status)
        read -r status seconds < "$status_file"
        if [ "$status" -eq 0 ]; then
            echo "test: PASS $name (${seconds} s)"
            passed=$((passed + 1))
        else
            echo "test: FAIL $name (${seconds} s), log $logs/$name.log"
            tail -5 "$logs/$name.log" | sed 's/^/    /'
            failed=$((failed + 1))
            failures+=("$name")
        fi
        mv "$status_file" "$status_file.done"
    done
}

# wait until the named checks have ended, leaving the others running
await_checks() {
    local name
    for name in "$@"; do
        while [ ! -f "$logs/$name.status" ]; do sleep 2; done
    done
}

# build the model once, then everything that needs it
echo "test: building the model"
make -s -C model BUILD="$root/build/model" || { echo "test: FAIL model build"; echo "0 passed, 1 failed"; exit 1; }

start_check lint make -s lint
start_check model-tests make -s -C tests/model BUILD="$root/build/model-test"
start_check synth-pack make -s synth constraints pack iologic
for script in tb/unit/*/run.sh; do
    start_check "unit-$(basename "$(dirname "$script")")" bash "$script"
done
start_check top-basic env VERIFY_BUILD="$root/build/verify" bash tb/top/run_case.sh verilator basic
start_check pnr-watch bash flow/pnr_watch_test.sh
start_check reset-delay bash flow/reset_delay_test.sh
start_check worst-paths bash flow/worst_paths_test.sh
# the Icarus case is the longest single check and needs only the model
start_check top-four-state env VERIFY_BUILD="$root/build/verify-icarus" bash tb/top/run_case.sh icarus four_state
start_check directed-qspi-reset env DIRECTED_BUILD="$root/build/directed" bash tb/directed/run.sh verilator qspi_reset

# the rest needs only the netlist and the basic case's simulation
await_checks synth-pack top-basic

# two fault rows check the synthesized and packed netlist, so the faults follow synth-pack; they start first, being the longest
start_check faults python3 flow/faults.py run --build "$root/build/faults" --jobs 6
# the other top-level cases reuse the simulation built by the basic case
for case_dir in tests/cases/*/; do
    name=$(basename "$case_dir")
    [ -f "$case_dir/scenario.txt" ] && [ "$name" != basic ] || continue
    mkdir -p "$root/build/verify-$name/sim"
    rm -rf "$root/build/verify-$name/sim/verilator"
    cp -r "$root/build/verify/sim/verilator" "$root/build/verify-$name/sim/" 2>/dev/null
    start_check "top-$name" env VERIFY_BUILD="$root/build/verify-$name" bash tb/top/run_case.sh verilator "$name"
done
collect

for name in "${failures[@]}"; do echo "test: failed check $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
