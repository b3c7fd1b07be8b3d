#!/usr/bin/env bash
# Top-level case on the synthesized netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
simulator=${1:-verilator}
case_name=${2:-basic}
build=${SIGNOFF_BUILD:-$root/build/signoff}/netlist
json=${NETLIST_JSON:-$root/build/synth/talus_top.json}
case $simulator in
    verilator) binary=$build/sim/verilator-netlist/Vtb_top ;;
    icarus) binary=$build/sim/icarus-netlist/tb_top.vvp ;;
    *) echo "usage: flow/signoff/netlist_smoke.sh [verilator|icarus] [CASE]" >&2; exit 2 ;;
esac
for tool in flock sha256sum make yosys-config; do
    command -v "$tool" >/dev/null || { echo "netlist_smoke: FAIL $tool is not installed"; exit 1; }
done
[ -s "$json" ] || { echo "netlist_smoke: FAIL no netlist $json, run make synth first"; exit 1; }

# key the simulation on the netlist and everything compiled with it
library=$(yosys-config --datdir)/ecp5
key=$(cat "$json" flow/signoff/netlist_build.sh tb/models/*.v tb/top/tb_top.v tb/signoff/trellis_io.v \
          tb/signoff/mult18x18d.v tb/signoff/dp16kd.v "$library/cells_sim.v" "$library/common_sim.vh" \
          "$library/ccu2c_sim.vh" | sha256sum | cut -d' ' -f1)
stamp=$build/$simulator-netlist.stamp

# build once for all cases on this netlist
# The cases of the release run side by side on one build, so the first one
# builds under the lock and the others wait for it and reuse the binary.
mkdir -p "$build"
exec 9>"$build/build.lock"
echo "netlist_smoke: $case_name waits for the netlist build"
flock 9
if [ -f "$binary" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "netlist_smoke: $simulator simulation of $json is up to date"
else
    rm -f "$stamp"
    bash flow/signoff/netlist_build.sh "$simulator" || { echo "netlist_smoke: FAIL $case_name, the netlist build failed"; exit 1; }
    echo "$key" >"$stamp"
fi
make -s -C model BUILD="$build/model" >/dev/null || { echo "netlist_smoke: FAIL model build"; exit 1; }
flock -u 9

# run the case against the netlist
start=$(date +%s)
VERIFY_BUILD=$build SIM_TAG=netlist SIM_PREBUILT=1 bash tb/top/run_case.sh "$simulator" "$case_name" ||
    { echo "netlist_smoke: FAIL $case_name on the netlist after $(( $(date +%s) - start )) s"; exit 1; }
echo "netlist_smoke: PASS $case_name on the synthesized netlist in $(( $(date +%s) - start )) s"
