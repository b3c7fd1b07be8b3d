#!/usr/bin/env bash
# RTL line coverage of the top-level cases
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bar=${COVERAGE_BAR:-90}
build=${SIGNOFF_BUILD:-$root/build/signoff}/coverage
for tool in verilator verilator_coverage python3; do
    command -v "$tool" >/dev/null || { echo "coverage: FAIL $tool is not installed"; exit 1; }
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
    [ -f "$file" ] || { echo "coverage: FAIL RTL file $file missing"; exit 1; }
done

# build the simulation with line coverage where the case runner finds it
sim_dir=$build/sim/verilator-coverage
rm -rf "$build/data"
mkdir -p "$sim_dir" "$build/data"
echo "coverage: building the Verilator simulation with line coverage"
verilator --binary --timing --x-initial-edge -O2 -j 2 --top-module tb_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --coverage-line --Mdir "$sim_dir" -o Vtb_top tb/models/*.v tb/top/tb_top.v "${rtl[@]}" \
    >"$sim_dir/build.log" 2>&1 || { tail -40 "$sim_dir/build.log"; echo "coverage: FAIL verilator"; exit 1; }

# run every top-level case
cases=()
if [ -n "${COVERAGE_CASES:-}" ]; then
    read -r -a cases <<<"$COVERAGE_CASES"
else
    for folder in tests/cases/*/; do
        [ -f "$folder/scenario.txt" ] && cases+=("$(basename "$folder")")
    done
fi
[ ${#cases[@]} -gt 0 ] || { echo "coverage: FAIL no top-level case in tests/cases"; exit 1; }
failed=()
for name in "${cases[@]}"; do
    start=$(date +%s)
    if VERIFY_BUILD=$build SIM_PREBUILT=1 SIM_TAG=coverage RTL_FILES="${rtl[*]}" bash tb/top/run_case.sh verilator "$name" \
        +verilator+coverage+file+"$build/data/$name.dat" >"$build/$name.out" 2>&1; then
        echo "coverage: $name passed in $(( $(date +%s) - start )) s"
    else
        echo "coverage: $name FAILED in $(( $(date +%s) - start )) s, see $build/$name.out"
        failed+=("$name")
    fi
    [ -s "$build/data/$name.dat" ] || echo "coverage: $name wrote no coverage data"
done
ls "$build"/data/*.dat >/dev/null 2>&1 || { echo "coverage: FAIL no case wrote coverage data"; exit 1; }

# merge and report per file
verilator_coverage --write-info "$build/coverage.info" "$build"/data/*.dat >/dev/null
python3 - "$build/coverage.info" "$bar" "$root" "${rtl[@]}" <<'EOF'
import os
import re
import sys

info, bar, root, files = sys.argv[1], float(sys.argv[2]), os.path.realpath(sys.argv[3]), sys.argv[4:]
lines = {}
current = None
with open(info) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("SF:"):
            current = os.path.relpath(os.path.realpath(line[3:]), root)
            lines.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))
        elif line == "end_of_record":
            current = None

total_lines = total_hit = 0
missing = []
print("%-36s %8s %8s %8s" % ("file", "lines", "hit", "cover"))
for path in sorted(os.path.relpath(os.path.realpath(name), root) for name in files):
    if not path.startswith("rtl/"):
        continue
    # A file of instances and assigns only has no line that Verilator counts.
    if path not in lines or not lines[path]:
        with open(os.path.join(root, path)) as handle:
            procedural = re.search(r"\b(always|initial)\b", handle.read())
        if procedural:
            missing.append(path)
        print("%-36s %8s" % (path, "no data" if procedural else "no procedural lines"))
        continue
    found = len(lines[path])
    hit = sum(1 for count in lines[path].values() if count > 0)
    total_lines += found
    total_hit += hit
    print("%-36s %8d %8d %7.1f%%" % (path, found, hit, 100.0 * hit / found))
if total_lines == 0:
    print("coverage: FAIL no RTL line was measured")
    sys.exit(1)
overall = 100.0 * total_hit / total_lines
print("%-36s %8d %8d %7.1f%%" % ("total", total_lines, total_hit, overall))
if missing:
    print("coverage: FAIL no coverage data for %s" % ", ".join(missing))
    sys.exit(1)
if overall < bar:
    print("coverage: FAIL %.1f%% of the RTL lines, the bar is %.0f%%" % (overall, bar))
    sys.exit(1)
print("coverage: %.1f%% of the RTL lines, the bar is %.0f%%" % (overall, bar))
EOF

if [ ${#failed[@]} -gt 0 ]; then
    echo "coverage: FAIL cases ${failed[*]} failed, so their coverage ends early"
    exit 1
fi
echo "coverage: PASS"
