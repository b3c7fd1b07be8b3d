#!/usr/bin/env python3
# Channel reset net check

import argparse
import json
import sys
from collections import Counter, defaultdict

CHANNELS = ("channel_a", "channel_b")
SYNCHRONIZERS = ("sram_channel_reset", "trk_channel_reset")
# copy flops that each synchronizer feeds, and how many each channel must keep
COPIES = {"sram_channel_reset": ("sram_reset_copies", 4), "trk_channel_reset": ("trk_reset_copies", 10)}
SHARED_PORTS = {"CLK", "LSR", "CLKA", "CLKB", "RSTA", "RSTB"}
BUFFER_DEPTH = 2
SEARCH_DEPTH = 3


def fail(message):
    print("check_resets: FAIL %s" % message)
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    top = [module for module in design.get("modules", {}).values()
           if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(top) != 1:
        fail("%s holds %d top modules, expected 1" % (path, len(top)))
    return top[0]


def main():
    parser = argparse.ArgumentParser(description="Fail when a channel reset synchronizer is shared or resets the other channel.")
    parser.add_argument("netlist", help="synthesized netlist, build/synth/talus_top.json")
    parser.add_argument("--verbose", action="store_true", help="name every reset flop not placed in one channel")
    args = parser.parse_args()
    module = load(args.netlist)
    cells, netnames = module.get("cells", {}), module.get("netnames", {})
    if not cells or not netnames:
        fail("%s has no cells or no net names" % args.netlist)

    # index the nets
    # Only nets that carry an hdlname come from the RTL. The names that synthesis
    # makes up for the rest borrow a neighbour's prefix and can name the wrong
    # channel, so they are not used to place a cell.
    scopes = defaultdict(set)
    for name, net in netnames.items():
        hdlname = net.get("attributes", {}).get("hdlname")
        if hdlname:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    scopes[bit].add(hdlname.split(" ")[0])
    loads, drivers = defaultdict(list), {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    if directions.get(port) == "output":
                        drivers[bit] = name
                    else:
                        loads[bit].append((name, port))

    def signal_bits(name):
        return [bit for port, bits in cells[name]["connections"].items() if port not in SHARED_PORTS
                for bit in bits if isinstance(bit, int)]

    # place a cell in a channel by the RTL nets on it or near it
    def owner(name):
        visited, frontier = {name}, [name]
        for _ in range(SEARCH_DEPTH):
            found, following = set(), []
            for cell in frontier:
                for bit in signal_bits(cell):
                    found |= scopes[bit] & set(CHANNELS)
                    for neighbour in [drivers.get(bit)] + [load for load, _ in loads[bit]]:
                        if neighbour and neighbour not in visited and len(loads[bit]) < 64:
                            visited.add(neighbour)
                            following.append(neighbour)
            if len(found) == 1:
                return found.pop()
            if found:
                return "both channels"
            frontier = following
        return "unplaced"

    # follow the synchronizer outputs through buffers to the resets they drive
    # The reset copies of a synchronizer pass its reset on through their D
    # input, so they are followed like buffers.
    def reach(inside, scope_of, copies):
        frontier = [(cells[name]["connections"]["Q"][0], 0) for name in inside]
        seen, sinks, through_lut = {bit for bit, _ in frontier}, Counter(), 0
        while frontier:
            bit, depth = frontier.pop()
            for name, port in loads.get(bit, []):
                cell = cells[name]
                if name in inside:
                    continue
                if copies and cell["type"] == "TRELLIS_FF" and name.lstrip("\\").startswith(copies) and port == "DI":
                    out = cell["connections"]["Q"][0]
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        frontier.append((out, depth))
                elif cell["type"] == "LUT4" and depth < BUFFER_DEPTH:
                    out = cell["connections"]["Z"][0]
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        frontier.append((out, depth + 1))
                elif port in ("LSR", "RSTA", "RSTB"):
                    place = owner(name)
                    sinks[place] += 1
                    through_lut += depth > 0
                    if place not in CHANNELS and args.verbose:
                        print("check_resets: %s resets %s, placed in %s" % (scope_of[0], name, place))
        return sinks, through_lut

    def fanout(name):
        return len(loads.get(cells[name]["connections"]["Q"][0], []))

    failures = 0
    largest = (0, "no reset net")
    for synchronizer in SYNCHRONIZERS:
        for channel in CHANNELS:
            other = [name for name in CHANNELS if name != channel][0]
            scope = "%s.%s." % (channel, synchronizer)
            inside = {name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                      and name.lstrip("\\").startswith(scope)}
            if len(inside) != 2:
                print("check_resets: FAIL %s%s has %d flops of its own, expected 2" % (scope, "stages", len(inside)))
                failures += 1
                continue

            # count the copy flops, which synthesis must not merge
            copies = None
            nets = sorted(inside, key=fanout)[-1:]
            if synchronizer in COPIES:
                block, expected = COPIES[synchronizer]
                copies = "%s.%s." % (channel, block)
                flops = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                         and name.lstrip("\\").startswith(copies)]
                counts = sorted(fanout(name) for name in flops)
                print("check_resets: %s%s has %d copy flops, fanout %s" % (channel + ".", block, len(flops),
                      " ".join(str(count) for count in counts) or "none"))
                if len(flops) != expected:
                    print("check_resets: FAIL %s%s has %d copy flops, expected %d" % (channel + ".", block,
                          len(flops), expected))
                    failures += 1
                nets += flops
            for name in nets:
                largest = max(largest, (fanout(name), name.lstrip("\\")))

            sinks, through_lut = reach(inside, [scope.rstrip(".")], copies)
            summary = ", ".join("%d in %s" % (count, name) for name, count in sorted(sinks.items())) or "nothing"
            summary += ", %d of them through a LUT" % through_lut
            if sinks[other] or not sinks[channel]:
                print("check_resets: FAIL %s.%s resets %s" % (channel, synchronizer, summary))
                failures += 1
            else:
                print("check_resets: %s.%s resets %s" % (channel, synchronizer, summary))

    print("check_resets: largest reset net fanout %d, from %s" % largest)
    if failures:
        fail("%d channel reset nets are shared, merged or reset the other channel" % failures)
    print("check_resets: PASS every channel has its own reset nets and copies")


if __name__ == "__main__":
    main()
