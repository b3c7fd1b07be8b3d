#!/usr/bin/env python3
# Critical path digest

import re
import sys

HEADER = re.compile(r"^Info: Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):")
STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+([0-9.]+)\s+([0-9.]+)\s+(Source|Net)\s+(\S+)(?:\s+\((\d+),(\d+)\)\s+->\s+\((\d+),(\d+)\))?")
TOTAL = re.compile(r"^Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing")


def clean(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: critical_paths.py nextpnr.log")
    with open(sys.argv[1], errors="replace") as handle:
        lines = handle.read().splitlines()

    # keep only the reports after routing
    routed = [n for n, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        sys.exit("critical_paths: no finished routing in " + sys.argv[1])
    lines = lines[routed[-1]:]

    # walk each clock's report
    found = 0
    clock = None
    steps = []
    for line in lines:
        match = HEADER.match(line)
        if match:
            clock, steps = clean(match[1]), []
            continue
        if clock is None:
            continue
        match = STEP.match(line)
        if match:
            steps.append(match)
            continue
        match = TOTAL.match(line)
        if match:
            found += 1
            source = steps[0][5] if steps else "?"
            sink = steps[-1][5] if steps else "?"
            print("%s: %s ns logic, %s ns routing" % (clock, match[1], match[2]))
            print("  from %s" % source)
            print("  to   %s" % sink)
            for step in steps:
                if step[1] == "routing" and step[6]:
                    distance = abs(int(step[6]) - int(step[8])) + abs(int(step[7]) - int(step[9]))
                    if float(step[2]) >= 1.0:
                        print("  net %5s ns over %3d tiles  %s" % (step[2], distance, step[5]))
            clock = None
    if not found:
        sys.exit("critical_paths: no clock path report after routing")


if __name__ == "__main__":
    main()
