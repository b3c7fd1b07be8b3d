#!/usr/bin/env python3
# Worst register paths of one clock

import argparse
import os
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import check_crossings  # noqa: E402
from check_crossings import clock_of, read_routed_module, read_sdf, read_targets, scope  # noqa: E402
from critical_paths import HEADER, STEP, clean  # noqa: E402

CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "EHXPLLL"}
LAUNCH, ROUTE, LOGIC = "launch", "route", "logic"


def fail(message):
    print("worst_paths: FAIL %s" % message)
    sys.exit(1)


def read_clocks(path, targets):
    """Return the cell types and the clock of every clock pin of a routed netlist."""
    module = read_routed_module(path, "worst_paths")
    cells = module["cells"]

    # map the bits of every constrained clock net to its clock
    bit_clock = {}
    for name, net in module.get("netnames", {}).items():
        if clean(name) in targets:
            for bit in net["bits"]:
                bit_clock[bit] = clean(name)

    # Take every input on a clock net as a clock pin, except at the buffers,
    # whose arcs are the clock tree and not a data path.
    types, clock_pins, inverted = {}, {}, defaultdict(list)
    for name, cell in cells.items():
        types[name] = cell["type"]
        if cell["type"] in CLOCK_BUFFERS:
            continue
        for port, bits in cell.get("connections", {}).items():
            if len(bits) == 1 and bits[0] in bit_clock and cell["port_directions"].get(port) == "input":
                clock_pins[(name, port)] = bit_clock[bits[0]]
                for parameter, value in cell.get("parameters", {}).items():
                    if parameter in (port + "MUX", port + "IMUX", port + "OMUX") and str(value).strip() == "INV":
                        inverted[bit_clock[bits[0]]].append("%s (%s %s)" % (name, parameter, value))
    return types, clock_pins, inverted


def read_critical_path(path, clock):
    """Return nextpnr's routed critical path of one clock as start, end and delay."""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    routed = [number for number, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        fail("no finished routing in %s" % path)
    steps, inside = [], False
    for line in lines[routed[-1]:]:
        header = HEADER.match(line)
        if header:
            inside = clean(header.group(1)) == clock and header.group(2) == header.group(3) == "posedge"
            continue
        step = STEP.match(line) if inside else None
        if step:
            steps.append(step)
        elif inside and steps and line.startswith("Info: ") and " ns logic, " in line:
            break
    if not steps or steps[0].group(1) != "clk-to-q" or steps[-1].group(1) != "setup":
        fail("no routed critical path report for clock '%s' in %s" % (clock, path))
    start = steps[0].group(5).rpartition(".")
    end = steps[-1].group(5).rpartition(".")
    return (start[0], start[2]), (end[0], end[2]), float(steps[-1].group(3))


def levels_of(path, depth):
    """Return the first depth levels of the instance path of a cell."""
    parts, level, begin = [], 0, 0
    for index, char in enumerate(path):
        if char == "[":
            level += 1
        elif char == "]":
            level -= 1
        elif char == "." and level == 0:
            parts.append(path[begin:index])
            begin = index + 1
    parts.append(path[begin:])
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description="List the worst setup paths between registers of one clock "
                                     "from a routed SDF, one path per endpoint.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True, help="routed JSON netlist of the same run")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run, for the clock targets")
    parser.add_argument("--clock", required=True, help="constrained clock net, for example clk_trk")
    parser.add_argument("--paths", type=int, default=30, help="endpoints to list")
    parser.add_argument("--detail", type=int, default=1, help="paths to list hop by hop")
    parser.add_argument("--group-depth", type=int, default=0,
                        help="group the endpoints by this many levels of their instance path")
    parser.add_argument("--threshold", type=float, default=1.0, help="slack in ns under which groups count endpoints")
    parser.add_argument("--match-log", action="store_true",
                        help="fail unless the worst path is the routed critical path of the nextpnr log")
    parser.add_argument("--tolerance", type=float, default=0.1, help="delay tolerance in ns for --match-log")
    args = parser.parse_args()
    for path in (args.sdf, args.netlist, args.log):
        if not os.path.isfile(path):
            fail("no %s" % path)

    # read the clock target
    targets = read_targets(args.log)
    if args.clock not in targets:
        fail("no target for %s in %s" % (args.clock, args.log))
    period = 1.0e6 / targets[args.clock]

    # Report an error of the shared SDF reader under this script's name.
    check_crossings.fail = fail
    print("worst_paths: reading %s" % args.sdf)
    sdf_types, drivers, arcs, checks = read_sdf(args.sdf)
    if not drivers:
        fail("%s holds no routed net" % args.sdf)
    types, clock_pins, inverted = read_clocks(args.netlist, targets)
    print("worst_paths: %d cells, %d routed arcs, %d cell arcs, %d timing checks" %
          (len(sdf_types), len(drivers), sum(len(inputs) for inputs in arcs.values()), len(checks)))

    # the netlist and the SDF must come from the same run
    missing = sorted(cell for cell in sdf_types if cell and cell not in types)
    if missing:
        fail("%d cells of the SDF are not in the netlist, first %s" % (len(missing), missing[0]))
    for pin, clock in clock_pins.items():
        if pin in drivers and clock_of(drivers[pin], targets) != clock:
            fail("the netlist puts %s/%s on %s, the SDF drives it from %s/%s" %
                 (pin[0], pin[1], clock, drivers[pin][0][0], drivers[pin][0][1]))
    if inverted[args.clock]:
        fail("%d cells take %s inverted, which this report does not time, first %s" %
             (len(inverted[args.clock]), args.clock, inverted[args.clock][0]))

    # The clock pins get their routed clock net delay as latency, so the skew
    # between launch and capture enters the slack as the SDF gives it.
    def latency(pin):
        return drivers[pin][1] if pin in drivers else 0

    # build the timing graph, leaving the clock networks out
    fanout = defaultdict(list)
    for sink, (source, delay) in drivers.items():
        if sink not in clock_pins:
            fanout[source].append((sink, delay, ROUTE))
    launches = {}
    for (cell, out_pin), inputs in arcs.items():
        for in_pin, delay in inputs:
            clock = clock_pins.get((cell, in_pin))
            if clock is None:
                fanout[(cell, in_pin)].append(((cell, out_pin), delay, LOGIC))
            elif clock == args.clock:
                launches[(cell, out_pin)] = ((cell, in_pin), delay)
    if not launches:
        fail("no register output on %s in %s" % (args.clock, args.sdf))

    # order the pins that the launching registers reach
    order, state = [], {}
    for start in launches:
        if start in state:
            continue
        state[start] = 1
        stack = [(start, iter(fanout.get(start, ())))]
        while stack:
            node, children = stack[-1]
            for child, _, _ in children:
                seen = state.get(child)
                if seen is None:
                    state[child] = 1
                    stack.append((child, iter(fanout.get(child, ()))))
                    break
                if seen == 1:
                    fail("combinational loop through %s/%s" % child)
            else:
                stack.pop()
                state[node] = 2
                order.append(node)
    order.reverse()

    # propagate the latest arrival, keeping the pin it came from
    arrival, previous = {}, {}
    for node, (clock_pin, delay) in launches.items():
        arrival[node] = latency(clock_pin) + delay
        previous[node] = (clock_pin, delay, LAUNCH)
    for node in order:
        time = arrival[node]
        for child, delay, kind in fanout.get(node, ()):
            if time + delay > arrival.get(child, -1):
                arrival[child] = time + delay
                previous[child] = (node, delay, kind)

    # judge every endpoint of the clock by its worst path
    endpoints, unreached = [], 0
    for pin, (clock_pin, setup) in checks.items():
        if clock_pins.get((pin[0], clock_pin)) != args.clock:
            continue
        if pin not in arrival:
            unreached += 1
            continue
        required = period + latency((pin[0], clock_pin)) - setup
        endpoints.append((required - arrival[pin], pin, setup))
    if not endpoints:
        fail("no register path on %s" % args.clock)
    endpoints.sort(key=lambda item: (item[0], item[1]))
    skews = [latency(pin) for pin, clock in clock_pins.items() if clock == args.clock]
    print("worst_paths: %s at %.2f MHz, period %.3f ns, %d launching pins, %d endpoints timed, "
          "%d reached from no %s register" %
          (args.clock, targets[args.clock], period / 1000, len(launches), len(endpoints), unreached, args.clock))
    print("worst_paths: clock net delay to the %s pins %.3f to %.3f ns" %
          (args.clock, min(skews) / 1000, max(skews) / 1000))

    # walk each listed path back to its launching pin
    def trace(pin):
        hops = []
        while True:
            before, delay, kind = previous[pin]
            hops.append((before, pin, delay, kind))
            if kind == LAUNCH:
                return hops[::-1]
            pin = before

    def name(pin):
        return "%s/%s" % pin

    listed = []
    for slack, pin, setup in endpoints[:args.paths]:
        hops = trace(pin)
        route = sum(delay for _, _, delay, kind in hops if kind == ROUTE)
        logic = sum(delay for _, _, delay, kind in hops if kind != ROUTE) + setup
        levels = sum(1 for hop in hops if hop[3] == LOGIC)
        listed.append({"slack": slack, "end": pin, "start": hops[0][1], "hops": hops, "setup": setup,
                       "delay": arrival[pin] + setup, "route": route, "logic": logic, "levels": levels})

    # list the worst endpoints
    print("%4s %9s %9s %9s %9s %6s  %s" % ("rank", "slack ns", "delay ns", "route ns", "logic ns", "levels",
                                            "endpoint, launched from"))
    for rank, path in enumerate(listed, 1):
        print("%4d %9.3f %9.3f %9.3f %9.3f %6d  %s (%s)" %
              (rank, path["slack"] / 1000, path["delay"] / 1000, path["route"] / 1000, path["logic"] / 1000,
               path["levels"], name(path["end"]), types.get(path["end"][0])))
        print("%52s %s (%s)" % ("", name(path["start"]), types.get(path["start"][0])))

    # list the first paths hop by hop
    for rank, path in enumerate(listed[:args.detail], 1):
        print("path %d:" % rank)
        total = 0
        for before, after, delay, kind in path["hops"]:
            total += delay
            print("  %-6s %7.3f %7.3f  %s -> %s" % (kind, delay / 1000, total / 1000, name(before), name(after)))
        print("  %-6s %7.3f %7.3f  %s" % ("setup", path["setup"] / 1000, (total + path["setup"]) / 1000,
                                         name(path["end"])))

    # count the endpoints of each group under the threshold
    if args.group_depth > 0:
        groups = defaultdict(lambda: {"count": 0, "under": 0, "worst": None, "ranks": []})
        for slack, pin, _ in endpoints:
            group = groups[levels_of(scope(pin[0]), args.group_depth) or "(top)"]
            group["count"] += 1
            group["under"] += slack < args.threshold * 1000
            if group["worst"] is None:
                group["worst"] = slack
        for rank, path in enumerate(listed, 1):
            groups[levels_of(scope(path["end"][0]), args.group_depth) or "(top)"]["ranks"].append(str(rank))
        print("%-48s %9s %9s %9s  %s" % ("group", "endpoints", "< %.2f ns" % args.threshold, "worst ns",
                                         "ranks listed"))
        for group, data in sorted(groups.items(), key=lambda item: (item[1]["worst"], item[0])):
            if data["under"] or data["ranks"]:
                print("%-48s %9d %9d %9.3f  %s" % (group, data["count"], data["under"], data["worst"] / 1000,
                                                  ",".join(data["ranks"])))

    # compare the worst path with the critical path that nextpnr reports
    worst = listed[0]
    print("worst_paths: worst slack %.3f ns, delay %.3f ns, %s to %s" %
          (worst["slack"] / 1000, worst["delay"] / 1000, name(worst["start"]), name(worst["end"])))
    if args.match_log:
        start, end, delay = read_critical_path(args.log, args.clock)
        print("worst_paths: nextpnr reports %.3f ns, %s to %s" % (delay, name(start), name(end)))
        # Take nextpnr's endpoint instead where two endpoints tie within the tolerance.
        chosen = worst
        if end != worst["end"] and end in arrival and end in checks:
            other = arrival[end] + checks[end][1]
            if abs(other / 1000 - delay) <= args.tolerance and abs(worst["delay"] / 1000 - delay) <= args.tolerance:
                hops = trace(end)
                chosen = {"start": hops[0][1], "end": end, "delay": other}
                print("worst_paths: nextpnr's endpoint ties with the worst within %.3f ns, at %.3f ns" %
                      (args.tolerance, other / 1000))
        worst = chosen
        problems = []
        if start[0] != worst["start"][0]:
            problems.append("start cell %s, nextpnr %s" % (worst["start"][0], start[0]))
        if end[0] != worst["end"][0]:
            problems.append("end cell %s, nextpnr %s" % (worst["end"][0], end[0]))
        if abs(worst["delay"] / 1000 - delay) > args.tolerance:
            problems.append("delay %.3f ns, nextpnr %.3f ns" % (worst["delay"] / 1000, delay))
        if problems:
            fail("the worst path differs from nextpnr's: %s" % "; ".join(problems))
        print("worst_paths: PASS the worst path matches nextpnr's critical path of %s within %.3f ns" %
              (args.clock, args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
