#!/usr/bin/env bash
# Full-length rate run in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
case_dir=${1:-tb/signoff/cases/full_length}
build=${SIGNOFF_BUILD:-$root/build/signoff}/full_length
case_name=$(basename "$case_dir")
points=${FULL_LENGTH_POINTS:-384}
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
verilator --binary --timing -O2 -j 2 --top-module tb_signoff --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$sim_dir" -o Vtb_top tb/models/*.v tb/top/tb_top.v tb/signoff/tb_signoff.v "${rtl[@]}" \
    >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log"; echo "full_length: FAIL verilator"; exit 1; }
echo "full_length: built in $(( $(date +%s) - start )) s"

# run the case with the rate monitors, and report the batches even when the case fails
start=$(date +%s)
status=0
VERIFY_BUILD=$build SIM_TAG=full-length RTL_FILES="${rtl[*]} tb/signoff/tb_signoff.v" \
    bash tb/top/run_case.sh verilator "$case_dir" +rates || status=$?
seconds=$(( $(date +%s) - start ))
log=$build/logs/$case_name-verilator.log
[ -f "$log" ] || { echo "full_length: FAIL no log $log"; exit 1; }
echo "full_length: simulated in $seconds s with status $status"

# judge the batches and the SRAM traffic
python3 - "$log" "$points" "$seconds" <<'EOF'
import re
import sys

log, points, seconds = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
batch = re.compile(r"^rates: camera (\d) batch of frame (\d+), mode (\d+), (\d+) records, (\d+) live, ([0-9.]+) us of a ([0-9.]+) us "
                   r"frame period \(([0-9.]+)%\), (\d+) patch reads at ([0-9.]+) M words/s(, late)?(, cut)?$")
frame = re.compile(r"^rates: camera (\d) frame (\d+), period ([0-9.]+) us, SRAM (\d+) reads and (\d+) writes, ([0-9.]+) M words/s$")
running = re.compile(r"^rates: camera (\d) batch of frame (\d+) still running after ([0-9.]+) us, (\d+) patch reads$")
usable = 105.0
batches, frames, problems, unfinished = [], [], [], []
with open(log, errors="replace") as handle:
    for line in handle:
        if not line.startswith("rates:"):
            continue
        match = batch.match(line.strip())
        if match:
            batches.append(match.groups())
            continue
        match = frame.match(line.strip())
        if match:
            frames.append(match.groups())
            continue
        match = running.match(line.strip())
        if match:
            unfinished.append(match.groups())
            continue
        problems.append("unparsed line: %s" % line.strip())

print("%-7s %-6s %5s %8s %6s %12s %12s %8s %12s %s" % ("camera", "frame", "mode", "records", "live", "batch us", "period us",
                                                    "share", "reads M/s", "flags"))
# a batch that ends before the second frame starts is judged against the first measured period
measured = {}
for camera, number, period, reads, writes, rate in frames:
    measured.setdefault(camera, period)
tracked = {0: 0, 1: 0}
for camera, number, mode, records, live, took, period, share, reads, rate, late, cut in batches:
    if float(period) <= 0.0 and camera in measured:
        period = measured[camera]
        share = "%.1f" % (100.0 * float(took) / float(period))
    flags = " ".join(flag.strip(", ") for flag in (late, cut) if flag) or "-"
    print("%-7s %-6s %5s %8s %6s %12s %12s %7s%% %12s %s" % (camera, number, mode, records, live, took, period, share, rate, flags))
    if late or cut:
        problems.append("camera %s batch of frame %s was %s" % (camera, number, flags))
    if float(period) <= 0.0 or float(took) >= float(period):
        problems.append("camera %s batch of frame %s took %s us of a %s us period" % (camera, number, took, period))
    if int(live) >= points and int(records) >= points:
        tracked[int(camera)] += 1
for camera, number, took, reads in unfinished:
    print("%-7s %-6s %5s %8s %6s %12s still running, %s patch reads" % (camera, number, "", "", "", took, reads))
print()
print("%-7s %-6s %12s %10s %10s %10s %8s" % ("camera", "frame", "period us", "reads", "writes", "M words/s", "usable"))
for camera, number, period, reads, writes, rate in frames:
    print("%-7s %-6s %12s %10s %10s %10s %7.1f%%" % (camera, number, period, reads, writes, rate,
                                                    100.0 * float(rate) / usable))
    if float(rate) > usable:
        problems.append("camera %s frame %s used %s M words/s of %.0f usable" % (camera, number, rate, usable))
for camera in (0, 1):
    if tracked[camera] < 3:
        problems.append("camera %d has %d batches of %d points, 3 needed" % (camera, tracked[camera], points))
print()
print("full_length: %d batches and %d frame periods measured in %d s of simulation" % (len(batches), len(frames), seconds))
for problem in problems:
    print("full_length: FAIL %s" % problem)
sys.exit(1 if problems else 0)
EOF
[ "$status" -eq 0 ] || { echo "full_length: FAIL the case failed, see $log"; exit 1; }
echo "full_length: PASS"
