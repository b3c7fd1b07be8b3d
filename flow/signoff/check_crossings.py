#!/usr/bin/env python3
# Routed clock crossing check

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CONSTRAINT = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
NAME = r"((?:\\.|[^\s\\])+)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT " + NAME + r" " + NAME + r" \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)\s*$')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*" + NAME + r"?\)\s*$")
MANGLED = re.compile(r"_(TRELLIS_FF|TRELLIS_IO|LUT4|CCU2C|DPR16X4|DP16KD|MULT18X18D)_|\$")
STATEMENTS = {"(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(CELL", "(DELAY",
              "(ABSOLUTE", "(TIMINGCHECK", ")"}
FF_SUFFIX = re.compile(r"_TRELLIS_FF_(Q|DI)(_Q)?(_\d+)?$")
DESTINATION_KINDS = {"sync", "gray", "reset"}
KINDS = {"sync", "gray", "reset", "bus", "ram", "phase", "async"}


def fail(message):
    print("check_crossings: FAIL %s" % message)
    sys.exit(1)


def read_routed_module(path, tool):
    """Return the one top module of a routed JSON netlist, with its cells."""
    if not os.path.isfile(path):
        fail("no %s" % path)
    print("%s: reading %s" % (tool, path))
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except ValueError as error:
        fail("%s is not a JSON netlist: %s" % (path, error))
    modules = netlist.get("modules", {}) if isinstance(netlist, dict) else {}
    if len(modules) != 1:
        fail("%s holds %d modules, expected the one routed top module" % (path, len(modules)))
    module = next(iter(modules.values()))
    if not module.get("cells"):
        fail("%s holds no cell" % path)
    return module


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    text = unescape(text)
    cell, _, pin = text.rpartition("/")
    if not cell or not pin:
        raise ValueError(text)
    return cell, pin


def read_sdf(path):
    """Return cell types, routed arcs, cell arcs and timing checks of an SDF file."""
    types, drivers, arcs, checks = {}, {}, defaultdict(list), {}
    cell_type, instance = None, None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if "(INTERCONNECT" in line:
                match = INTERCONNECT.match(line)
                if not match:
                    fail("%s:%d: unparsed interconnect: %s" % (path, number, line.strip()))
                try:
                    source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                except ValueError as error:
                    fail("%s:%d: unparsed pin %s" % (path, number, error))
                delay = max(int(match.group(5)), int(match.group(8)))
                drivers[sink] = (source, delay)
            elif "(CELLTYPE" in line:
                match = CELLTYPE.match(line)
                if not match:
                    fail("%s:%d: unparsed cell type" % (path, number))
                cell_type = match.group(1)
            elif "(INSTANCE" in line:
                match = INSTANCE.match(line)
                if not match:
                    fail("%s:%d: unparsed instance: %s" % (path, number, line.strip()))
                instance = unescape(match.group(1) or "")
                types[instance] = cell_type
            elif "(IOPATH" in line:
                match = IOPATH.match(line)
                if not match:
                    fail("%s:%d: unparsed cell arc: %s" % (path, number, line.strip()))
                delay = max(int(match.group(5)), int(match.group(8)))
                arcs[(instance, match.group(2))].append((match.group(1), delay))
            elif "(SETUPHOLD" in line:
                match = SETUPHOLD.match(line)
                if not match:
                    fail("%s:%d: unparsed timing check: %s" % (path, number, line.strip()))
                key = (instance, match.group(1))
                setup = int(match.group(6))
                checks[key] = (match.group(3), max(setup, checks.get(key, (None, 0))[1]))
            elif "(TIMESCALE" in line:
                if line.split() != ["(TIMESCALE", "1ps)"]:
                    fail("%s:%d: delays are read in ps, not %s" % (path, number, line.strip()))
            elif line.strip() and line.split(None, 1)[0] not in STATEMENTS:
                fail("%s:%d: unparsed statement: %s" % (path, number, line.strip()))
    return types, drivers, arcs, checks


def read_targets(log_path):
    targets = {}
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = CONSTRAINT.match(line)
            if match:
                targets[match.group(1)] = float(match.group(2))
            match = DERIVED.match(line)
            if match:
                targets[match.group(2)] = float(match.group(1))
    return targets


def read_names(netlist_path):
    """Map each cell output bit of the synthesized netlist to the register name it drives."""
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    modules = [module for module in netlist["modules"].values()
               if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(modules) != 1:
        fail("%s holds %d top modules" % (netlist_path, len(modules)))
    module = modules[0]
    bit_names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else "%s[%d]" % (name, index + net.get("offset", 0))
            bit_names.setdefault(bit, []).append(label)
    names, files = {}, {}
    for cell_name, cell in module["cells"].items():
        connections = cell.get("connections", {})
        for port in ("Q", "DO"):
            bits = connections.get(port)
            if bits and len(bits) == 1 and bits[0] in bit_names:
                clean = sorted((label for label in bit_names[bits[0]] if not MANGLED.search(label)), key=len)
                if clean:
                    names[cell_name] = clean
        source = str(cell.get("attributes", {}).get("src", "")).split("|")[0].split(":")[0]
        if source:
            files[cell_name] = source
    return names, files


def scope(cell):
    """Return the instance path in front of the local name of a flattened cell."""
    depth, cut = 0, -1
    for index, char in enumerate(cell):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = index
    return cell[:cut] if cut > 0 else ""


def clock_of(driver, targets):
    (cell, pin), _ = driver
    name = cell
    for prefix in ("$gbuf$",):
        if name.startswith(prefix):
            name = name[len(prefix):]
    for suffix in ("$TRELLIS_IO_IN", "$tr_io"):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name if name in targets else None


def read_rules(path, channels):
    rules = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] not in KINDS or len(fields) < 2:
                fail("%s:%d: unparsed rule: %s" % (path, number, raw.strip()))
            cycles = 1.0
            target = None
            if fields[0] in ("bus", "ram"):
                if len(fields) not in (3, 4):
                    fail("%s:%d: a %s rule needs a latency in destination cycles" % (path, number, fields[0]))
                cycles = float(fields[2])
                if len(fields) == 4:
                    target = fields[3]
            elif len(fields) != 2:
                fail("%s:%d: unparsed rule: %s" % (path, number, raw.strip()))
            expansions = channels if "{channel}" in line else [None]
            for channel in expansions:
                pattern = fields[1].replace("{channel}", channel) if channel else fields[1]
                readers = target.replace("{channel}", channel) if channel and target else target
                rules.append({"kind": fields[0], "pattern": pattern, "regex": re.compile(pattern),
                              "cycles": cycles, "target": re.compile(readers) if readers else None, "line": number, "hits": [], "inputs": set()})
    if not rules:
        fail("%s lists no crossings" % path)
    return rules


def read_phase(clock_gen):
    """Return the lag of clk_sram_rd behind clk_sram in VCO periods."""
    with open(clock_gen) as handle:
        text = handle.read()
    steps = re.search(r"parameter\s+READ_PHASE_STEPS\s*=\s*(\d+)", text)
    divider = re.search(r"\.CLKOP_DIV\s*\((\d+)\)", text)
    if not steps or not divider:
        fail("cannot read READ_PHASE_STEPS and CLKOP_DIV from %s" % clock_gen)
    return int(steps.group(1)) / 8.0, int(divider.group(1))


def main():
    parser = argparse.ArgumentParser(description="Bound the routed delay of every clock crossing")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", required=True, help="nextpnr log of the same run, for the clock targets")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist, for register names")
    parser.add_argument("--rules", required=True, help="list of the expected crossings")
    parser.add_argument("--channels", default="channel_a,channel_b")
    parser.add_argument("--clock-gen", default="rtl/top/clock_gen.v")
    parser.add_argument("--read-clock", default="clk_sram_rd")
    parser.add_argument("--sram-clock", default="clk_sram")
    args = parser.parse_args()

    for path in (args.sdf, args.log, args.netlist, args.rules):
        if not os.path.isfile(path):
            fail("no %s" % path)

    print("check_crossings: reading %s" % args.sdf)
    types, drivers, arcs, checks = read_sdf(args.sdf)
    targets = read_targets(args.log)
    if not targets:
        fail("no clock constraints in %s" % args.log)
    names, files = read_names(args.netlist)
    rules = read_rules(args.rules, args.channels.split(","))
    print("check_crossings: %d cells, %d routed arcs, clocks %s" %
          (len(types), len(drivers), ", ".join("%s %.1f MHz" % item for item in sorted(targets.items()))))

    # find the clock of every clock pin that has timing checks or clocked arcs
    def pin_clock(cell, pin):
        driver = drivers.get((cell, pin))
        if driver is None:
            return None
        clock = clock_of(driver, targets)
        if clock is None:
            fail("clock pin %s/%s is driven by %s/%s, which is no constrained clock" %
                 (cell, pin, driver[0][0], driver[0][1]))
        return clock

    # sequential sources: outputs with an arc from a clock pin
    clock_pins = defaultdict(set)
    for (cell, _), (clock_pin, _) in checks.items():
        clock_pins[cell].add(clock_pin)
    sources = {}
    for (cell, out_pin), inputs in arcs.items():
        for in_pin, delay in inputs:
            if in_pin in clock_pins.get(cell, ()) and (cell, in_pin) in drivers:
                clock = pin_clock(cell, in_pin)
                if clock:
                    sources[(cell, out_pin)] = (clock, delay)
    ram_clock = {}
    for (cell, pin), driver in drivers.items():
        if pin == "WCK":
            ram_clock[cell] = clock_of(driver, targets)
    for cell, clock in ram_clock.items():
        for (arc_cell, out_pin), inputs in arcs.items():
            if arc_cell == cell and out_pin.startswith("F"):
                sources[(cell, out_pin)] = (clock, max(delay for _, delay in inputs))

    # walk each input back to its sequential or external sources
    memo = {}

    def origins(cell, pin):
        """Worst delay from each launching clock to the input (cell, pin), through routing and logic."""
        driver = drivers.get((cell, pin))
        if driver is None:
            return {}
        (source_cell, source_pin), route = driver
        found = {}
        for key, (delay, start, _) in output_origins(source_cell, source_pin).items():
            found[key] = (delay + route, start)
        return found

    def output_origins(cell, pin):
        key = (cell, pin)
        if key in memo:
            return memo[key]
        memo[key] = {}
        found = {}
        if key in sources:
            clock, delay = sources[key]
            found[clock] = (delay, cell, None)
        elif types.get(cell) in ("TRELLIS_IO",):
            found["<port>"] = (0, cell, None)
        elif types.get(cell) in ("EHXPLLL",):
            found["<async>"] = (0, "%s/%s" % (cell, pin), None)
        else:
            for in_pin, delay in arcs.get(key, []):
                if (cell, in_pin) not in drivers:
                    continue
                for clock, (through, start) in origins(cell, in_pin).items():
                    if clock not in found or through + delay > found[clock][0]:
                        found[clock] = (through + delay, start, in_pin)
        memo[key] = found
        return found

    starts_memo = {}

    def input_starts(cell, pin, clock):
        """Worst delay from every cell of one launching clock to the input (cell, pin)."""
        (source_cell, source_pin), route = drivers[(cell, pin)]
        return {start: delay + route for start, delay in output_starts(source_cell, source_pin, clock).items()}

    def output_starts(cell, pin, clock):
        key = (cell, pin, clock)
        if key in starts_memo:
            return starts_memo[key]
        starts_memo[key] = {}
        found = {}
        if (cell, pin) in sources or types.get(cell) in ("TRELLIS_IO", "EHXPLLL"):
            clock_found, (delay, start, _) = next(iter(output_origins(cell, pin).items()))
            if clock_found == clock:
                found[start] = delay
        else:
            for in_pin, delay in arcs.get((cell, pin), []):
                if (cell, in_pin) not in drivers or clock not in origins(cell, in_pin):
                    continue
                for start, through in input_starts(cell, in_pin, clock).items():
                    found[start] = max(found.get(start, 0), through + delay)
        starts_memo[key] = found
        return found

    def labels(cell):
        """Names of a cell, its RTL file and its instance path with that file."""
        base = cell.split("$", 1)[0]
        found = register_names(cell) or [cell]
        if base in files:
            found = found + ["@" + files[base], "%s@%s" % (scope(base), files[base])]
        return found

    def register_names(cell):
        """Return the names of the register a cell implements, empty when synthesis left none usable."""
        if cell in names:
            return names[cell]
        base = FF_SUFFIX.sub("", cell.split("$", 1)[0])
        return [] if MANGLED.search(base) else [base]

    sram_period = 1000.0 / targets.get(args.sram_clock, 0) if targets.get(args.sram_clock) else None
    phase_bound = None
    if args.read_clock in targets and sram_period:
        lag_vco, divider = read_phase(args.clock_gen)
        lag = lag_vco * sram_period / divider
        phase_bound = sram_period - (lag % sram_period)
        print("check_crossings: %s lags %s by %.3f ns, so the transfer has %.3f ns" %
              (args.read_clock, args.sram_clock, lag, phase_bound))

    # judge one launching cell into one input
    unlisted = []
    ambiguous = []

    def judge(cell, pin, clock, source_clock, start, delay, destinations, launches, matches):
        destination = destinations[0] if destinations else cell
        launch = launches[0]
        total = delay / 1000.0
        if not matches:
            unlisted.append("%s (%s) -> %s/%s (%s), %.3f ns" % (launch, source_clock, destination, pin, clock, total))
            return
        rule = matches[0]
        others = [other for other in matches[1:] if (other["kind"], other["cycles"]) != (rule["kind"], rule["cycles"])]
        if others:
            ambiguous.append("%s -> %s/%s matches line %d (%s) and line %d (%s)" %
                             (launch, destination, pin, rule["line"], rule["kind"], others[0]["line"], others[0]["kind"]))
        if source_clock == "<async>" and rule["kind"] not in ("async", "reset", "sync"):
            unlisted.append("%s (asynchronous) -> %s/%s (%s)" % (launch, destination, pin, clock))
            return
        period = 1000.0 / targets[clock]
        if rule["kind"] == "gray":
            bound = min(period, 1000.0 / targets[source_clock]) if source_clock in targets else period
        elif rule["kind"] == "phase":
            if phase_bound is None:
                fail("rule %s needs the %s and %s clocks" % (rule["pattern"], args.read_clock, args.sram_clock))
            bound = phase_bound
        elif rule["kind"] == "async":
            bound = None
        else:
            bound = rule["cycles"] * period
        rule["hits"].append((destination, pin, launch, source_clock, clock, total, bound))
        rule["inputs"].add((cell, pin))

    # check every launching cell of every timed input against the list
    for (cell, pin), (clock_pin, setup) in sorted(checks.items()):
        clock = pin_clock(cell, clock_pin)
        if clock is None:
            continue
        for source_clock in origins(cell, pin):
            if source_clock == clock or source_clock == "<port>":
                continue
            destinations = register_names(cell)
            targets_seen = labels(cell)
            for start, delay in sorted(input_starts(cell, pin, source_clock).items()):
                launches = labels(start)
                matches = []
                for candidate in rules:
                    labels_seen = destinations if candidate["kind"] in DESTINATION_KINDS else launches
                    matched = any(candidate["regex"].fullmatch(label) for label in labels_seen)
                    if matched and candidate["target"] is not None:
                        matched = any(candidate["target"].fullmatch(label) for label in targets_seen)
                    if matched and (pin == "LSR") == (candidate["kind"] == "reset"):
                        matches.append(candidate)
                judge(cell, pin, clock, source_clock, start, delay + setup, destinations, launches, matches)

    # block RAMs with a different clock on each port cross inside the cell
    port_clocks = defaultdict(set)
    for (cell, pin), (clock_pin, _) in checks.items():
        clock = pin_clock(cell, clock_pin)
        if clock:
            port_clocks[cell].add(clock)
    for cell, clocks in sorted(port_clocks.items()):
        if len(clocks) < 2:
            continue
        ram_labels = [cell, cell.split("$", 1)[0]]
        rule = next((rule for rule in rules if rule["kind"] == "ram" and
                     any(rule["regex"].fullmatch(label) for label in ram_labels)), None)
        if rule is None:
            unlisted.append("%s, a RAM clocked by %s" % (cell, " and ".join(sorted(clocks))))
        else:
            rule["hits"].append((cell, "inside", cell, " and ".join(sorted(clocks)), "", 0.0, None))
            rule["inputs"].add((cell, "inside"))

    # report each listed crossing
    failures = []
    for rule in rules:
        print("%s %s" % (rule["kind"], rule["pattern"]))
        if not rule["hits"]:
            failures.append("listed crossing %s (line %d) not found in the routed design" % (rule["pattern"], rule["line"]))
            print("  FAIL not found")
            continue
        worst = max(rule["hits"], key=lambda hit: hit[5] - (hit[6] or 0))
        for destination, pin, launch, source_clock, clock, total, bound in sorted(rule["hits"]):
            verdict = ""
            if bound is not None and total >= bound:
                verdict = "  FAIL"
                failures.append("%s/%s: %.3f ns from %s, bound %.3f ns" % (destination, pin, total, launch, bound))
            if len(rule["hits"]) <= 4 or verdict or (destination, pin, launch) == worst[:3]:
                if pin == "inside":
                    print("  %s: write and read ports on %s, crossing inside the block RAM" % (destination, source_clock))
                else:
                    print("  %s/%s <- %s, %s -> %s: %.3f ns of %s%s" %
                          (destination, pin, launch, source_clock, clock, total,
                           "%.3f ns" % bound if bound is not None else "no bound", verdict))
        if len(rule["hits"]) > 4:
            print("  %d paths into %d inputs, worst shown" % (len(rule["hits"]), len(rule["inputs"])))

    for line in unlisted:
        print("FAIL unlisted crossing: %s" % line)
    failures += ["unlisted crossing %s" % line for line in unlisted]
    for line in ambiguous:
        print("FAIL two bounds for one crossing: %s" % line)
    failures += ["two bounds for %s" % line for line in ambiguous]
    synchronizers = sum(len(rule["inputs"]) for rule in rules if rule["kind"] in DESTINATION_KINDS)
    buses = sum(len(rule["inputs"]) for rule in rules if rule["kind"] not in DESTINATION_KINDS)
    paths = sum(len(rule["hits"]) for rule in rules)
    if synchronizers == 0:
        print("FAIL no synchronizer found")
        failures.append("no synchronizer found")
    if failures:
        print("check_crossings: FAIL %d problems, first: %s" % (len(failures), failures[0]))
        return 1
    print("check_crossings: PASS %d synchronizer inputs and %d bus inputs, %d launching paths, within their bounds" %
          (synchronizers, buses, paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
