#!/usr/bin/env bash
# Full-length rate run in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
case_dir=${1:-tb/signoff/cases/full_length}
[ -f "$case_dir/scenario.txt" ] || { echo "full_length: FAIL no scenario.txt in $case_dir"; exit 1; }
case_name=$(basename "$case_dir")
build=${SIGNOFF_BUILD:-$root/build/signoff}/$case_name
points=${FULL_LENGTH_POINTS:-384}

# hand the remaining options to the judge
judge=("${@:2}")
for tool in verilator python3; do
    command -v "$tool" >/dev/null || { echo "full_length: FAIL $tool is not installed"; exit 1; }
done

# list the RTL as the case runner does
if [ -n "${RTL_FILES:-}" ]; then
    read -r -a rtl <<<"$RTL_FILES"
else
    rtl=()
    for folder in common video memory track host top; do
        rtl+=(rtl/$folder/*.v)
    done
    rtl+=(rtl/channel.v)
fi
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "full_length: FAIL RTL file $file missing"; exit 1; }
done

# build the simulation under the sign-off wrapper, where the case runner finds it
sim_dir=$build/sim/verilator-full-length
mkdir -p "$sim_dir"
start=$(date +%s)
echo "full_length: building the Verilator simulation"
verilator --binary --timing --x-initial-edge -O2 -j 2 --top-module tb_signoff --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$sim_dir" -o Vtb_top tb/models/*.v tb/top/tb_top.v tb/signoff/tb_signoff.v "${rtl[@]}" \
    >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log"; echo "full_length: FAIL verilator"; exit 1; }
echo "full_length: built in $(( $(date +%s) - start )) s"

# run the case with the rate monitors, and report the batches even when the case fails
start=$(date +%s)
mkdir -p "$build/logs"
run_log=$build/logs/$case_name-run.log
log=$build/logs/$case_name-verilator.log
rm -f "$run_log" "$log"
set +e
VERIFY_BUILD=$build SIM_PREBUILT=1 SIM_TAG=full-length RTL_FILES="${rtl[*]} tb/signoff/tb_signoff.v" \
    bash tb/top/run_case.sh verilator "$case_dir" +rates 2>&1 | tee "$run_log"
status=${PIPESTATUS[0]}
set -e
seconds=$(( $(date +%s) - start ))
[ -f "$log" ] || { echo "full_length: FAIL no log $log"; exit 1; }
echo "full_length: simulated in $seconds s with status $status"

# judge the batches and the SRAM traffic
config=$build/vectors/$case_name/config.txt
[ -f "$config" ] || { echo "full_length: FAIL no vector config $config"; exit 1; }
python3 flow/signoff/rates.py --log "$log" --run-log "$run_log" --config "$config" --scenario "$case_dir/scenario.txt" \
    --points "$points" --seconds "$seconds" "${judge[@]}"
[ "$status" -eq 0 ] || { echo "full_length: FAIL the case failed, see $log"; exit 1; }
echo "full_length: PASS $case_name"
