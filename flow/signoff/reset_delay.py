#!/usr/bin/env python3
# Routed RESET_N delay to the SRAM control pins

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_crossings  # noqa: E402
from check_crossings import read_routed_module, read_sdf, read_targets  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SOURCE = ("reset_n$tr_io", "O")
PINS = ["sram_%s_%s_n" % (bank, name) for bank in "ab" for name in ("ce", "we", "oe")]

# cells whose SRMODE parameter sets how their LSR acts (the I/O cell's registers share one)
FLOP_TYPES = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")

# rows of the reset allowance table in the interface document
ROUTED_ROW = "routed nets and LUTs"
FLOP_ROW = "preset to Q"
TOTAL_ROW = "allowance"


def fail(message):
    print("reset_delay: FAIL %s" % message)
    sys.exit(1)


def read_allowance(path):
    """Return the rows of the reset allowance table as (name, value in ns, count of the term)."""
    if not os.path.isfile(path):
        fail("no %s" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index(".. _reset allowance:")
    except ValueError:
        fail("%s has no reset allowance table" % path)
    rows, inside = [], False
    for line in lines[start + 1:]:
        if line.startswith(".. list-table::"):
            inside = True
        elif inside and line and not line.startswith(" "):
            break
        elif inside and line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif inside and line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
    table = []
    for cells in rows[1:]:
        if len(cells) < 2:
            fail("%s: unparsed allowance row %s" % (path, cells))
        value = re.match(r"^([0-9]+(?:\.[0-9]+)?)(?: x ([0-9]+))?$", cells[1])
        if not value:
            fail("%s: unparsed allowance figure '%s' in row '%s'" % (path, cells[1], cells[0]))
        table.append((cells[0], float(value.group(1)) * int(value.group(2) or 1), int(value.group(2) or 1)))
    return table


def read_cells(path):
    """Return the cells of the one module of a routed netlist."""
    return read_routed_module(path, "reset_delay")["cells"]


def reset_problem(cells, name):
    """Return why the reset of a flop is not known to be asynchronous, or None when it is."""
    cell = cells.get(name)
    if cell is None:
        return "%s is not in the netlist" % name
    if cell.get("type") not in FLOP_TYPES:
        return "%s is a %s, whose reset mode cannot be read" % (name, cell.get("type"))
    mode = cell.get("parameters", {}).get("SRMODE")
    if mode is None:
        return "%s (%s) has no SRMODE" % (name, cell["type"])
    if mode == "LSR_OVER_CE":
        return "%s (%s) resets synchronously, SRMODE %s" % (name, cell["type"], mode)
    if mode != "ASYNC":
        return "%s (%s) has an unknown SRMODE '%s'" % (name, cell["type"], mode)
    return None


def worst_from_source(trace, cell, pin):
    """Worst delay from RESET_N to (cell, pin) with the flops it passes through, or None."""
    drivers, arcs, memo = trace["drivers"], trace["arcs"], trace["memo"]
    if (cell, pin) in memo:
        return memo[(cell, pin)]
    memo[(cell, pin)] = None
    if (cell, pin) not in drivers:
        return None
    (source, source_pin), route = drivers[(cell, pin)]
    if (source, source_pin) == SOURCE:
        memo[(cell, pin)] = (route, [])
        return memo[(cell, pin)]
    worst = None

    # through a LUT, from every input
    for in_pin, delay in arcs.get((source, source_pin), []):
        if in_pin == "CLK":
            continue
        found = worst_from_source(trace, source, in_pin)
        if found and (worst is None or found[0] + delay > worst[0]):
            worst = (found[0] + delay, found[1])

    # Pass through a flop only when its reset is asynchronous. A synchronous
    # reset waits for a clock edge, which the allowance does not count.
    if source_pin == "Q":
        found = worst_from_source(trace, source, "LSR")
        if found:
            problem = reset_problem(trace["cells"], source)
            if problem:
                trace["refused"].setdefault(source, problem)
            elif worst is None or found[0] > worst[0]:
                worst = (found[0], found[1] + [source])
    if worst is not None:
        memo[(cell, pin)] = (worst[0] + route, worst[1])
    return memo[(cell, pin)]


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay from RESET_N to the SRAM control pin "
                                     "registers against the reset allowance of the interface document.")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", required=True, help="nextpnr log of the same run, for the clk_sram target")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same run, for the reset mode of "
                        "each flop")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--endpoint", choices=("preset", "stage"), default="preset",
                        help="preset: the pin register preset; stage: the reset of the flop that feeds a pin "
                        "register without one, for designs before the preset")
    args = parser.parse_args()
    check_crossings.fail = fail
    for path in (args.sdf, args.log, args.netlist):
        if not os.path.isfile(path):
            fail("no %s" % path)

    # read the allowance and its terms
    table = read_allowance(args.doc)
    names = [name for name, _, _ in table]
    routed = [value for name, value, _ in table if name.startswith(ROUTED_ROW)]
    flops_counted = [count for name, _, count in table if name.startswith(FLOP_ROW)]
    total = [value for name, value, _ in table if name == TOTAL_ROW]
    if len(routed) != 1 or len(flops_counted) != 1 or len(total) != 1:
        fail("%s: the allowance table needs one row each for '%s', '%s' and '%s', has %s" %
             (args.doc, ROUTED_ROW, FLOP_ROW, TOTAL_ROW, names))
    routed_budget, allowance = routed[0], total[0]
    fixed = sum(value for name, value, _ in table if name != TOTAL_ROW and not name.startswith(ROUTED_ROW))
    if abs(fixed + routed_budget - allowance) > 0.0005:
        fail("%s: the terms add up to %.3f ns, the allowance is %.3f ns" %
             (args.doc, fixed + routed_budget, allowance))
    print("reset_delay: allowance %.3f ns, of which %.3f ns for routed nets and LUTs" % (allowance, routed_budget))

    # read the routed delays
    print("reset_delay: reading %s" % args.sdf)
    _, drivers, arcs, _ = read_sdf(args.sdf)
    if not drivers:
        fail("%s holds no routed net" % args.sdf)
    targets = read_targets(args.log)
    if "clk_sram" not in targets:
        fail("no clk_sram constraint in %s" % args.log)
    period = 1000.0 / targets["clk_sram"]

    # read the reset mode of the flops
    cells = read_cells(args.netlist)

    # trace each pin register back to RESET_N
    failures, results = [], []
    trace = {"drivers": drivers, "arcs": arcs, "cells": cells, "memo": {}, "refused": {}}
    for pin in PINS:
        register = pin + "$tr_io$IOL"
        if (register, "TXDATA0") not in drivers:
            failures.append("%s: no pin register %s" % (pin, register))
            continue
        if args.endpoint == "preset":
            endpoint = (register, "LSR")
        else:
            endpoint = (drivers[(register, "TXDATA0")][0][0], "LSR")
        found = worst_from_source(trace, endpoint[0], endpoint[1])
        if found is None:
            failures.append("%s: no path from RESET_N to %s/%s" % (pin, endpoint[0], endpoint[1]))
            continue
        problem = reset_problem(cells, endpoint[0])
        if problem:
            failures.append("%s: %s" % (pin, problem))
        delay, flops = found[0] / 1000.0, found[1]
        results.append((pin, delay, endpoint, flops))
        mode = cells.get(endpoint[0], {}).get("parameters", {}).get("SRMODE")
        print("reset_delay: %s: %.3f ns to %s/%s (SRMODE %s) through %d flops" %
              (pin, delay, endpoint[0], endpoint[1], mode, len(flops)))
        if args.endpoint == "stage":
            print("reset_delay: %s: then %.3f ns from %s/Q to the pin register" %
                  (pin, drivers[(register, "TXDATA0")][1] / 1000.0, endpoint[0]))
        if len(flops) > flops_counted[0]:
            failures.append("%s: the path passes %d flops, the allowance counts %d" %
                            (pin, len(flops), flops_counted[0]))

    if results:
        print("%-12s %9s %9s  %s" % ("pin", "delay ns", "slack ns", "endpoint"))
        for pin, delay, endpoint, flops in results:
            print("%-12s %9.3f %9.3f  %s/%s" % (pin, delay, routed_budget - delay, endpoint[0], endpoint[1]))
            for flop in flops:
                print("             through %s (%s, SRMODE %s)" %
                      (flop, cells[flop]["type"], cells[flop]["parameters"]["SRMODE"]))
            if delay > routed_budget:
                failures.append("%s: %.3f ns over the %.3f ns routed budget" % (pin, delay, routed_budget))
        worst = max(results, key=lambda item: item[1])
        print("reset_delay: worst %s at %.3f ns" % (worst[0], worst[1]))
        if args.endpoint == "preset":
            print("reset_delay: with the assumed terms, no SRAM edge later than %.3f ns after the fall takes a command, "
                  "allowance %.3f ns" %
                  (worst[1] + fixed, allowance))

    # list first the flops that a path could not pass, because they explain a missing path
    refused = sorted(trace["refused"].values())
    for problem in refused:
        print("reset_delay: on the reset path, %s" % problem)
    failures = ["on the reset path, %s" % problem for problem in refused] + failures

    if args.endpoint == "stage":
        failures.append("the pin registers have no preset, so the pins follow the reset only at the next "
                        "clk_sram edge (%.3f ns period)" % period)

    if failures:
        print("reset_delay: FAIL %d problems, first: %s" % (len(failures), failures[0]))
        return 1
    print("reset_delay: PASS %d pins within the %.3f ns routed budget, every flop on the way and every pin register "
          "with an asynchronous reset" % (len(results), routed_budget))
    return 0


if __name__ == "__main__":
    sys.exit(main())
