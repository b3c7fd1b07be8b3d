#!/usr/bin/env python3
"""Logic breakdown of one tracking engine from the synthesized netlist."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_FF", "MULT18X18D", "DP16KD")
SUFFIX = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|MULT18X18D|DP16KD|DO[AB]\d+)(_|$)")


def fail(message):
    print("breakdown.py: FAIL " + message, file=sys.stderr)
    sys.exit(1)


def progress(message):
    print("breakdown.py: " + message, file=sys.stderr)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized JSON netlist of talus_top")
    parser.add_argument("--engine", default="channel_a.engines[0].engine", help="hierarchical engine instance")
    parser.add_argument("--root", default=".", help="worktree holding the RTL named in the src attributes")
    parser.add_argument("--commit", help="read the RTL from this commit of the repository at --root instead")
    parser.add_argument("--max-unattributed", type=float, default=2.0,
                        help="largest share of the engine's cells, in percent, that may have no RTL group")
    parser.add_argument("--processes", type=int, default=30, help="rows of the process table")
    parser.add_argument("--out", help="run record to write, only when the breakdown passes")
    return parser.parse_args()


# Section headers are a dashed rule and a label line. A process starts at
# an always, assign, instance or initialized wire.
def read_groups(text):
    lines = text.splitlines()
    sections = []
    processes = []
    start = re.compile(r"^\s*(always\b|assign\b|initial\b|wire\b.*=|(\w+)\s+(#\(|\w+\s*\())")
    for number, text in enumerate(lines, start=1):
        if re.match(r"^\s*// -{20,}", text) and number < len(lines):
            label = lines[number].strip()
            if label.startswith("//"):
                sections.append((number, label[2:].strip()))
        match = start.match(text)
        if match and not re.match(r"^\s*(module|input|output|reg|endmodule)\b", text):
            processes.append(number)
    return lines, sections, processes


def process_label(lines, first):
    text = lines[first - 1]
    named = re.search(r"begin\s*:\s*(\w+)", text)
    if named:
        return named.group(1)
    for line in lines[first - 1:first + 12]:
        target = re.search(r"^\s*(?:assign\s+|wire\s+(?:signed\s+)?(?:\[[^]]*\]\s*)?)?(\w+)(\s*\[[^]]*\])*\s*<?=[^=]", line)
        if target and target.group(1) not in ("if", "else", "begin", "case", "for"):
            return target.group(1)
    instance = re.match(r"^\s*(\w+)\s+(?:#\(.*\)\s*)?(\w+)\s*\(", text)
    if instance:
        return instance.group(2)
    for line in lines[first:first + 40]:
        instance = re.match(r"^\s*\)\s*(\w+)\s*\(", line)
        if instance:
            return instance.group(1)
    return "line %d" % first


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.netlist):
        fail("netlist %s not found" % arguments.netlist)
    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (arguments.netlist, error))
    tops = [name for name, module in design.get("modules", {}).items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("expected one top module in %s, found %d" % (arguments.netlist, len(tops)))
    top = design["modules"][tops[0]]
    cells = top["cells"]
    nets = top["netnames"]

    # collect the engine's cells and scopes
    prefix = arguments.engine + "."
    engine = {name: cell for name, cell in cells.items() if name.startswith(prefix)}
    scopes = sorted((name for name, cell in engine.items() if cell["type"] == "$scopeinfo"),
                    key=len, reverse=True)
    engine = {name: cell for name, cell in engine.items() if cell["type"] in KINDS}
    if not engine:
        fail("no cells under %s in %s" % (arguments.engine, arguments.netlist))
    progress("%d cells under %s" % (len(engine), arguments.engine))

    def scope_of(name):
        for scope in scopes:
            if name.startswith(scope + "."):
                return scope
        return arguments.engine

    # drivers and loads of every bit
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    loads[bit].append((name, port))

    rtl_cache = {}

    def rtl_span(text):
        for part in (text or "").split("|"):
            match = re.match(r"^(rtl/[^:]+):(\d+)\.\d+-(\d+)\.", part)
            if match:
                return match.group(1), int(match.group(2)), int(match.group(3))
        return None

    def rtl_source(text):
        for part in (text or "").split("|"):
            match = re.match(r"^(rtl/[^:]+):(\d+)", part)
            if match:
                return match.group(1), int(match.group(2))
        return None

    def group_of(location):
        path, line = location
        if path not in rtl_cache:
            if arguments.commit:
                shown = subprocess.run(["git", "-C", arguments.root, "show", "%s:%s" % (arguments.commit, path)],
                                       capture_output=True, text=True)
                if shown.returncode != 0:
                    fail("RTL file %s named in the netlist is not in commit %s" % (path, arguments.commit))
                text = shown.stdout
            else:
                full = os.path.join(arguments.root, path)
                if not os.path.isfile(full):
                    fail("RTL file %s named in the netlist is not in %s" % (path, arguments.root))
                with open(full) as handle:
                    text = handle.read()
            rtl_cache[path] = read_groups(text)
        lines, sections, processes = rtl_cache[path]
        section = "(module)"
        for number, label in sections:
            if number <= line:
                section = label
        first = max([number for number in processes if number <= line] or [0])
        opening = max([number for number, _ in sections if number <= line] or [0])
        if opening > first:
            return os.path.basename(path), section, "%s:%d %s" % (os.path.basename(path), line, section)
        if not first:
            first = line
        return os.path.basename(path), section, "%s:%d %s" % (os.path.basename(path), first, process_label(lines, first))

    def name_source(name):
        scope = scope_of(name)
        local = name[len(scope) + 1:]
        base = SUFFIX.split(local)[0].split(".")[0]
        net = nets.get(scope + "." + base)
        if net:
            return rtl_source(net["attributes"].get("src"))
        # memories keep no net, so find the declaration
        for path, (lines, _, _) in rtl_cache.items():
            for number, text in enumerate(lines, start=1):
                if re.match(r"^\s*reg\b.*\b%s\s*\[" % re.escape(base), text):
                    return path, number
        return None

    # A cell with an RTL source goes to its group. A LUT or carry without
    # one goes to the registers and carries that its output reaches.
    direct = {}
    for name, cell in engine.items():
        location = rtl_source(cell["attributes"].get("src"))
        if location:
            direct[name] = group_of(location)

    # The RTL must be the one the netlist was made from: a flop's register
    # name has to appear in the lines of its src attribute.
    checked = matched = 0
    for name, cell in engine.items():
        span = rtl_span(cell["attributes"].get("src"))
        if cell["type"] != "TRELLIS_FF" or not span:
            continue
        local = name[len(scope_of(name)) + 1:]
        base = re.sub(r"\[\d+\]$", "", SUFFIX.split(local)[0])
        if "." in base or "$" in base:
            continue
        group_of(span[:2])
        lines = rtl_cache[span[0]][0]
        checked += 1
        if re.search(r"\b%s\b" % re.escape(base), "\n".join(lines[span[1] - 1:span[2]])):
            matched += 1
    if checked == 0 or matched < 0.97 * checked:
        fail("only %d of %d flops name a register found at their src line, so the RTL read is not the one "
             "the netlist was made from" % (matched, checked))
    progress("%d of %d flops name a register found at their src line" % (matched, checked))

    def forward_group(name):
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        for _ in range(8):
            following = []
            for current in frontier:
                cell = cells[current]
                for port, direction in cell["port_directions"].items():
                    if direction != "output":
                        continue
                    for bit in cell["connections"][port]:
                        for load, _ in loads.get(bit, []):
                            if load in seen or load not in engine:
                                continue
                            seen.add(load)
                            if load in direct:
                                found[direct[load]] += 1
                            else:
                                following.append(load)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
        return None

    groups = {}
    method = collections.Counter()
    for name, cell in engine.items():
        if name in direct:
            groups[name] = direct[name]
            method["src attribute"] += 1
            continue
        group = forward_group(name) if cell["type"] in ("LUT4", "CCU2C") else None
        if group:
            groups[name] = group
            method["registers fed"] += 1
            continue
        location = name_source(name)
        if location:
            groups[name] = group_of(location)
            method["signal name"] += 1
        else:
            method["unattributed"] += 1

    unattributed = [name for name in engine if name not in groups]
    share = 100.0 * len(unattributed) / len(engine)
    progress("attributed by %s" % ", ".join("%s %d" % item for item in sorted(method.items())))

    record = []

    def emit(text=""):
        record.append(text)

    # tables
    def count(selector):
        table = collections.defaultdict(collections.Counter)
        for name, cell in engine.items():
            table[selector(name)][cell["type"]] += 1
        return table

    def print_table(title, table, limit=None):
        emit("| %s | LUT4 | CCU2C | TRELLIS_FF | MULT18X18D | DP16KD | TRELLIS_COMB |" % title)
        emit("|---|---|---|---|---|---|---|")
        rows = sorted(table.items(), key=lambda item: -(item[1]["LUT4"] + 2 * item[1]["CCU2C"] + item[1]["TRELLIS_FF"]))
        shown = rows[:limit] if limit else rows
        for key, counts in shown:
            emit("| %s | %d | %d | %d | %d | %d | %d |" % (key, counts["LUT4"], counts["CCU2C"], counts["TRELLIS_FF"],
                  counts["MULT18X18D"], counts["DP16KD"], counts["LUT4"] + 2 * counts["CCU2C"]))
        if limit and len(rows) > limit:
            rest = collections.Counter()
            for _, counts in rows[limit:]:
                rest.update(counts)
            emit("| %d others | %d | %d | %d | %d | %d | %d |" % (len(rows) - limit, rest["LUT4"], rest["CCU2C"],
                  rest["TRELLIS_FF"], rest["MULT18X18D"], rest["DP16KD"], rest["LUT4"] + 2 * rest["CCU2C"]))
        total = collections.Counter()
        for counts in table.values():
            total.update(counts)
        emit("| total | %d | %d | %d | %d | %d | %d |" % (total["LUT4"], total["CCU2C"], total["TRELLIS_FF"],
              total["MULT18X18D"], total["DP16KD"], total["LUT4"] + 2 * total["CCU2C"]))

    command = "python3 flow/breakdown.py %s --engine %s" % (arguments.netlist, arguments.engine)
    if arguments.commit:
        command += " --commit %s" % arguments.commit
    emit("# Logic breakdown of %s" % arguments.engine)
    emit()
    emit("This record is generated by `flow/breakdown.py` with")
    emit()
    emit("```")
    emit(command)
    emit("```")
    emit()
    emit("A cell is counted in the stage group and process of the RTL line in its `src` attribute. A LUT4")
    emit("or CCU2C without one goes to the group that most of the registers and carries it feeds belong to,")
    emit("and a cell left over goes to the declaration of the signal that its name starts with. Of %d cells,"
         % len(engine))
    emit("%s, and %d are left unattributed. TRELLIS_COMB counts a LUT4 once and a CCU2C twice."
         % (", ".join("%d by %s" % (number, way) for way, number in sorted(method.items()) if way != "unattributed"),
            method["unattributed"]))
    emit()
    emit("## Submodules")
    emit()
    print_table("Submodule", count(lambda name: scope_of(name)[len(arguments.engine):].lstrip(".") or "track_engine"))
    emit()
    emit("## Stage groups")
    emit()
    emit("A stage group is a commented section of the RTL file.")
    emit()
    print_table("Stage group", count(lambda name: "%s: %s" % groups[name][:2] if name in groups else "unattributed"))
    emit()
    emit("## Processes")
    emit()
    emit("A process is named by its block label or the first signal it assigns, after the line it starts on.")
    emit()
    print_table("Process", count(lambda name: groups[name][2] if name in groups else "unattributed"), arguments.processes)

    # control sets of the flops
    flops = {name: cell for name, cell in engine.items() if cell["type"] == "TRELLIS_FF"}

    def live(bit):
        return not isinstance(bit, str)

    asynchronous = [cell for cell in flops.values()
                    if cell["parameters"].get("SRMODE") == "ASYNC" and live(cell["connections"].get("LSR", ["0"])[0])]
    synchronous = [cell for cell in flops.values()
                   if cell["parameters"].get("SRMODE") != "ASYNC" and live(cell["connections"].get("LSR", ["0"])[0])]
    enabled = [cell for cell in flops.values() if live(cell["connections"].get("CE", ["1"])[0])]
    both = [cell for cell in asynchronous if live(cell["connections"].get("CE", ["1"])[0])]
    control_sets = collections.Counter(
        (cell["connections"]["CLK"][0], cell["connections"].get("CE", ["1"])[0], cell["connections"].get("LSR", ["0"])[0],
         cell["parameters"].get("SRMODE", "LSR_OVER_CE")) for cell in flops.values())

    # The reset is what drives the asynchronous clears, seen through any inverter.
    reset_bits = {cell["connections"].get("LSR", ["0"])[0] for cell in asynchronous}
    for bit in list(reset_bits):
        source = driver.get(bit)
        if source and cells[source]["type"] == "LUT4":
            reset_bits.update(cells[source]["connections"][port][0] for port in "ABCD"
                              if live(cells[source]["connections"][port][0]))

    def from_reset(bit):
        seen = set()
        frontier = [bit]
        for _ in range(6):
            following = []
            for current in frontier:
                if current in reset_bits:
                    return True
                source = driver.get(current)
                if not source or source in seen or cells[source]["type"] != "LUT4":
                    continue
                seen.add(source)
                for port in "ABCD":
                    value = cells[source]["connections"][port][0]
                    if live(value):
                        following.append(value)
            frontier = following
        return False

    def made_by_lut(bit):
        source = driver.get(bit)
        return source is not None and cells[source]["type"] == "LUT4"

    enable_nets = {cell["connections"].get("CE", ["1"])[0] for cell in enabled}
    reset_nets = {cell["connections"].get("LSR", ["0"])[0] for cell in synchronous}
    enable_from_reset = {bit for bit in enable_nets if made_by_lut(bit) and from_reset(bit)}
    reset_from_reset = {bit for bit in reset_nets if made_by_lut(bit) and from_reset(bit)}
    flops_enable_from_reset = sum(1 for cell in enabled if cell["connections"].get("CE", ["1"])[0] in enable_from_reset)
    flops_reset_from_reset = sum(1 for cell in synchronous if cell["connections"].get("LSR", ["0"])[0] in reset_from_reset)

    emit()
    emit("## Flop control sets")
    emit()
    emit("A reset or enable net is counted as made from the reset when a cone of LUT4s up to six deep")
    emit("reaches the net of the asynchronous clears.")
    emit()
    emit("| Flops | Count |")
    emit("|---|---|")
    emit("| all | %d |" % len(flops))
    emit("| asynchronous reset | %d |" % len(asynchronous))
    emit("| asynchronous reset and enable | %d |" % len(both))
    emit("| synchronous reset | %d |" % len(synchronous))
    emit("| enable | %d |" % len(enabled))
    emit("| control sets (clock, enable, reset, mode) | %d |" % len(control_sets))
    emit("| enable nets made by LUTs from the reset | %d nets, %d flops |"
          % (len(enable_from_reset), flops_enable_from_reset))
    emit("| synchronous reset nets made by LUTs from the reset | %d nets, %d flops |"
          % (len(reset_from_reset), flops_reset_from_reset))

    held = collections.Counter()
    for name, cell in flops.items():
        if cell["connections"].get("CE", ["1"])[0] in enable_from_reset:
            local = name[len(prefix):]
            held[re.sub(r"\[\d+\]$", "", SUFFIX.split(local)[0])] += 1
    if held:
        emit()
        emit("Flops whose enable is made from the reset, by register: %s."
             % ", ".join("`%s` %d" % item for item in sorted(held.items(), key=lambda item: (-item[1], item[0]))))

    if share > arguments.max_unattributed:
        fail("%d of %d cells (%.1f%%) have no RTL group, more than %.1f%%, for example %s"
             % (len(unattributed), len(engine), share, arguments.max_unattributed, unattributed[0]))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(record) + "\n")
        progress("wrote %s" % arguments.out)
    else:
        print("\n".join(record))
    progress("PASS %d of %d cells attributed (%.1f%% left, limit %.1f%%)"
          % (len(engine) - len(unattributed), len(engine), share, arguments.max_unattributed))


if __name__ == "__main__":
    main()
