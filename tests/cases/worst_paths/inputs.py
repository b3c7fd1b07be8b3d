#!/usr/bin/env python3
# Routed inputs for the worst path test

import copy
import json
import os
import sys

TRK, SRAM = "clk_trk", "clk_sram"

# launching register, routed nets and LUTs, capturing pin
NETS = [
    ("unit_a.count_TRELLIS_FF_Q/Q", "unit_a.count_LUT4_Z/A", 2000),
    ("unit_a.count_LUT4_Z/F", "unit_a.sum_LUT4_Z/B", 3000),
    ("unit_a.count_LUT4_Z/F", "unit_a.count_TRELLIS_FF_Q/DI", 400),
    ("unit_a.sum_LUT4_Z/F", "unit_a.sum_TRELLIS_FF_Q/DI", 2500),
    ("unit_a.flag_TRELLIS_FF_Q/Q", "unit_a.sum_LUT4_Z/C", 500),
    ("unit_a.flag_TRELLIS_FF_Q/Q", "unit_b.mult_LUT4_Z/A", 4000),
    ("unit_b.mult_LUT4_Z/F", "unit_b.mult.multiplier/B0", 5500),
    ("unit_c.sram_side_TRELLIS_FF_Q/Q", "unit_c.cross_LUT4_Z/A", 9000),
    ("unit_c.cross_LUT4_Z/F", "unit_a.sum_LUT4_Z/D", 1000),
    ("unit_c.sram_side_TRELLIS_FF_Q/Q", "unit_a.flag_TRELLIS_FF_Q/DI", 700),
    ("unit_a.count_TRELLIS_FF_Q/Q", "unit_c.capture_TRELLIS_FF_Q/DI", 12000),
    ("unit_b.ram.mem/DOA0", "unit_b.word_LUT4_Z/C", 3532),
    ("unit_b.word_LUT4_Z/F", "unit_b.word_TRELLIS_FF_Q/CE", 600),
    ("unit_b.mult.multiplier/P0", "unit_b.product_TRELLIS_FF_Q/DI", 1200),
]

# cell, type, clock, clock pin, arcs, timing checks (pin, setup, hold)
FLOP_ARCS = [("CLK", "Q", 395)]
CELLS = [
    ("unit_a.count_TRELLIS_FF_Q", "TRELLIS_FF", TRK, "CLK", FLOP_ARCS, [("DI", 0, 232)]),
    ("unit_a.flag_TRELLIS_FF_Q", "TRELLIS_FF", TRK, "CLK", FLOP_ARCS, [("DI", 0, 232)]),
    ("unit_a.sum_TRELLIS_FF_Q", "TRELLIS_FF", TRK, "CLK", FLOP_ARCS, [("DI", 0, 232)]),
    ("unit_a.count_LUT4_Z", "TRELLIS_COMB", None, None, [("A", "F", 180)], []),
    ("unit_a.sum_LUT4_Z", "TRELLIS_COMB", None, None, [("B", "F", 180), ("C", "F", 180), ("D", "F", 180)], []),
    ("unit_b.mult_LUT4_Z", "TRELLIS_COMB", None, None, [("A", "F", 180)], []),
    ("unit_b.word_LUT4_Z", "TRELLIS_COMB", None, None, [("C", "F", 180)], []),
    ("unit_c.cross_LUT4_Z", "TRELLIS_COMB", None, None, [("A", "F", 180)], []),
    ("unit_b.mult.multiplier", "MULT18X18D", TRK, "CLK0", [("CLK0", "P0", 578)], [("B0", 42, 32)]),
    ("unit_b.ram.mem", "DP16KD", TRK, "CLKA", [("CLKA", "DOA0", 4099)], [("ADA3", 202, 5)]),
    ("unit_b.word_TRELLIS_FF_Q", "TRELLIS_FF", TRK, "CLK", FLOP_ARCS, [("CE", 0, 116)]),
    ("unit_b.product_TRELLIS_FF_Q", "TRELLIS_FF", TRK, "CLK", FLOP_ARCS, [("DI", 0, 232)]),
    ("unit_c.sram_side_TRELLIS_FF_Q", "TRELLIS_FF", SRAM, "CLK", FLOP_ARCS, [("DI", 0, 232)]),
    ("unit_c.capture_TRELLIS_FF_Q", "TRELLIS_FF", SRAM, "CLK", FLOP_ARCS, [("DI", 0, 232)]),
]

# The clock net reaches this pin 300 ps late, which the slack must credit.
CLOCK_DELAY = {"unit_b.word_TRELLIS_FF_Q": 300}


def triple(delay):
    low = delay * 83 // 100
    return "(%d:%d:%d)" % (low, (low + delay) // 2, delay)


def escape(name):
    return name.replace("$", "\\$")


def write_sdf(path, cut=False, statement=False):
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
             '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    routes = [("clock_gen.pll/CLKOS2", "$gbuf$clk_trk/CLKI", 0), ("clock_gen.pll/CLKOP", "$gbuf$clk_sram/CLKI", 0)]
    for name, _, clock, clock_pin, _, _ in CELLS:
        if clock:
            routes.append(("$gbuf$%s/CLKO" % clock, "%s/%s" % (name, clock_pin), CLOCK_DELAY.get(name, 0)))
    routes += NETS
    for source, sink, delay in routes:
        lines.append("        (INTERCONNECT %s %s %s %s)" %
                     (escape(source), escape(sink), triple(delay), triple(delay)))
    if cut:
        lines[-3] = lines[-3][:lines[-3].index(" (", lines[-3].index("INTERCONNECT"))]
    lines += ["      )", "    )", "    )"]

    # write the cells with their arcs and checks
    cells = [("clock_gen.pll", "EHXPLLL", [], []), ("$gbuf$clk_trk", "DCCA", [("CLKI", "CLKO", 0)], []),
             ("$gbuf$clk_sram", "DCCA", [("CLKI", "CLKO", 0)], [])]
    cells += [(name, kind, arcs, [(pin, clock_pin, setup, hold) for pin, setup, hold in checks])
              for name, kind, _, clock_pin, arcs, checks in CELLS]
    for name, kind, arcs, checks in cells:
        lines += ["  (CELL", '    (CELLTYPE "%s")' % kind, "    (INSTANCE %s)" % escape(name)]
        if arcs:
            lines += ["    (DELAY", "      (ABSOLUTE"]
            lines += ["        (IOPATH %s %s %s %s)" % (a, b, triple(d), triple(d)) for a, b, d in arcs]
            lines += ["      )", "    )"]
        if checks:
            lines.append("    (TIMINGCHECK")
            for pin, clock_pin, setup, hold in checks:
                for edge in ("posedge", "negedge"):
                    lines.append("      (SETUPHOLD (%s %s) (posedge %s) %s %s)" %
                                 (edge, pin, clock_pin, triple(setup), triple(hold)))
            if statement and name == "unit_a.sum_TRELLIS_FF_Q":
                lines.append("      (RECOVERY (posedge LSR) (posedge CLK) (120:120:120))")
            lines.append("    )")
        lines.append("    )")
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def netlist():
    """Return the routed netlist of the cells above, clock nets included."""
    nets = {"clk_trk": [("clock_gen.pll", "CLKOS2", "output"), ("$gbuf$clk_trk", "CLKI", "input")],
            "clk_sram": [("clock_gen.pll", "CLKOP", "output"), ("$gbuf$clk_sram", "CLKI", "input")],
            "$glbnet$clk_trk": [("$gbuf$clk_trk", "CLKO", "output")],
            "$glbnet$clk_sram": [("$gbuf$clk_sram", "CLKO", "output")]}
    for name, _, clock, clock_pin, _, _ in CELLS:
        if clock:
            nets["$glbnet$" + clock].append((name, clock_pin, "input"))
    for source, sink, _ in NETS:
        nets.setdefault(source.replace("/", "."), [tuple(source.split("/")) + ("output",)])
        nets[source.replace("/", ".")].append(tuple(sink.split("/")) + ("input",))

    # connect every cell port to the bit of its net
    cells = {"clock_gen.pll": {"type": "EHXPLLL"}, "$gbuf$clk_trk": {"type": "DCCA"},
             "$gbuf$clk_sram": {"type": "DCCA"}}
    for name, kind, _, _, _, _ in CELLS:
        cells[name] = {"type": kind, "parameters": {"CLKMUX": "CLK"} if kind == "TRELLIS_FF" else {}}
    netnames = {}
    for bit, (net, pins) in enumerate(sorted(nets.items()), 2):
        netnames[net] = {"hide_name": int(net.startswith("$")), "bits": [bit], "attributes": {}}
        for cell, port, direction in pins:
            cells[cell].setdefault("port_directions", {})[port] = direction
            cells[cell].setdefault("connections", {})[port] = [bit]
    for cell in cells.values():
        cell.setdefault("parameters", {})
        cell["attributes"] = {}
    return {"creator": "nextpnr", "modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                                      "ports": {}, "cells": cells, "netnames": netnames}}}


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)


def main():
    folder = sys.argv[1]

    # write the routed delays
    write_sdf(os.path.join(folder, "design.sdf"))
    write_sdf(os.path.join(folder, "garbled.sdf"), cut=True)
    write_sdf(os.path.join(folder, "statement.sdf"), statement=True)

    # write the netlist and its faulty copies
    good = netlist()
    write_json(os.path.join(folder, "netlist.json"), good)
    foreign = copy.deepcopy(good)
    cells = foreign["modules"]["top"]["cells"]
    cells["unit_b.ram.mem_other"] = cells.pop("unit_b.ram.mem")
    write_json(os.path.join(folder, "foreign.json"), foreign)
    inverted = copy.deepcopy(good)
    inverted["modules"]["top"]["cells"]["unit_a.sum_TRELLIS_FF_Q"]["parameters"]["CLKMUX"] = "INV"
    write_json(os.path.join(folder, "inverted.json"), inverted)
    moved = copy.deepcopy(good)
    sram_bit = moved["modules"]["top"]["netnames"]["$glbnet$clk_sram"]["bits"]
    moved["modules"]["top"]["cells"]["unit_b.word_TRELLIS_FF_Q"]["connections"]["CLK"] = sram_bit
    write_json(os.path.join(folder, "moved_clock.json"), moved)


if __name__ == "__main__":
    main()
