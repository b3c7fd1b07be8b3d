#!/usr/bin/env bash
# Four-state run under Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
case_dir=${1:-tb/signoff/cases/four_state}
build=${SIGNOFF_BUILD:-$root/build/signoff}/four_state
case_name=$(basename "$case_dir")
for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "four_state: FAIL $tool is not installed"; exit 1; }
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
    [ -f "$file" ] || { echo "four_state: FAIL RTL file $file missing"; exit 1; }
done

# build the simulation under the sign-off wrapper, where the case runner finds it
sim_dir=$build/sim/icarus-four-state
mkdir -p "$sim_dir"
echo "four_state: building the Icarus simulation"
iverilog -g2012 -o "$sim_dir/tb_top.vvp" -s tb_signoff tb/models/*.v tb/top/tb_top.v tb/signoff/tb_signoff.v "${rtl[@]}" \
    >"$sim_dir/build.log" 2>&1 || { cat "$sim_dir/build.log"; echo "four_state: FAIL iverilog"; exit 1; }

run() {
    VERIFY_BUILD=$build SIM_PREBUILT=1 SIM_TAG=four-state RTL_FILES="${rtl[*]} tb/signoff/tb_signoff.v" \
        bash tb/top/run_case.sh icarus "$case_dir" "$@"
}
log=$build/logs/$case_name-icarus.log

# run the case clean, keeping its log
start=$(date +%s)
clean=0
run || clean=$?
cp "$log" "$build/logs/$case_name-clean.log"
if [ "$clean" -ne 0 ]; then
    echo "four_state: clean run failed after $(( $(date +%s) - start )) s: $(grep -m1 '^FAIL' "$log" | cut -c1-120)"
else
    echo "four_state: clean run passed in $(( $(date +%s) - start )) s"
fi

# force each kind of unknown and expect the check to stop the run
failures=0
for plant in "irq 10.5" "vid_a_lv 200" "sram_b_oe_n 400"; do
    read -r output at <<<"$plant"
    if run +plant_x="$output" +plant_at_us="$at" >/dev/null 2>&1; then
        echo "four_state: FAIL an unknown $output at $at us passed"
        failures=$((failures + 1))
    elif grep -q "^FAIL four-state" "$log"; then
        echo "four_state: unknown $output at $at us caught: $(grep -m1 '^FAIL four-state' "$log" | cut -c1-120)"
    else
        echo "four_state: FAIL an unknown $output at $at us stopped the run without the four-state message, see $log"
        failures=$((failures + 1))
    fi
done
[ "$failures" -eq 0 ] || { echo "four_state: FAIL $failures planted unknowns not caught"; exit 1; }
if grep -q "^FAIL four-state" "$build/logs/$case_name-clean.log"; then
    echo "four_state: FAIL an unknown control output in the clean run"
    exit 1
fi
[ "$clean" -eq 0 ] || { echo "four_state: FAIL the clean run failed, see $build/logs/$case_name-clean.log"; exit 1; }
echo "four_state: PASS no unknown control output after reset, and the check is armed"
