#!/usr/bin/env python3
# Routed SRAM address stage hops

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import read_sdf, read_targets  # noqa: E402

BITS = 21
HOPS = [
    ("command_addr to stage 1", r"command_addr", r"address_stage\[1\]"),
    ("stage 1 to stage 2", r"address_stage\[1\]", r"address_stage\[2\]"),
    ("stage 2 to pin register", r"address_stage\[2\]", None),
]


def fail(message):
    print("address_stages: FAIL %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="List the worst routed hop of each SRAM address stage")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", required=True, help="nextpnr log of the same run, for the clk_sram target")
    parser.add_argument("--clock", default="clk_sram")
    args = parser.parse_args()
    for path in (args.sdf, args.log):
        if not os.path.isfile(path):
            fail("no %s" % path)

    # read the routed delays and the clock target
    print("address_stages: reading %s" % args.sdf)
    _, drivers, arcs, checks = read_sdf(args.sdf)
    targets = read_targets(args.log)
    if args.clock not in targets:
        fail("no %s constraint in %s" % (args.clock, args.log))
    period = 1000.0 / targets[args.clock]

    def launches(cell, pin, depth=0):
        """Worst clock-to-out and routing from every flop that reaches the input (cell, pin)."""
        if (cell, pin) not in drivers or depth > 8:
            return {}
        (source, source_pin), route = drivers[(cell, pin)]
        found = {}
        for in_pin, delay in arcs.get((source, source_pin), []):
            if in_pin == "CLK":
                found[source] = max(found.get(source, 0), delay + route)
            else:
                for start, through in launches(source, in_pin, depth + 1).items():
                    found[start] = max(found.get(start, 0), through + delay + route)
        return found

    failures = []
    results = []
    for channel in "ab":
        prefix = re.escape("channel_%s.sram_ctrl." % channel)
        pin_register = re.compile(r"sram_%s_addr\[(\d+)\]\$" % channel)
        bit_of = {}

        # walk the hops from the pins back, so each stage flop learns its bit
        for name, source_name, destination_name in reversed(HOPS):
            source = re.compile(prefix + source_name + r"_TRELLIS_FF")
            if destination_name is None:
                destination = pin_register
            else:
                destination = re.compile(prefix + destination_name + r"_TRELLIS_FF")
            hops = []
            for (cell, pin), (_, setup) in checks.items():
                if pin in ("CE", "LSR") or not destination.match(cell):
                    continue
                if destination_name is None:
                    if pin != "TXDATA0":
                        continue
                    bit = int(destination.match(cell).group(1))
                else:
                    bit = bit_of.get(cell)
                for start, delay in launches(cell, pin).items():
                    if source.match(start):
                        hops.append((delay + setup, bit, start, cell, pin))
                        if bit is not None:
                            bit_of[start] = bit
            bits = {hop[1] for hop in hops if hop[1] is not None}
            if not hops:
                failures.append("channel %s: no %s hop found" % (channel.upper(), name))
                continue
            if len(bits) != BITS:
                failures.append("channel %s, %s: %d of %d bits found" % (channel.upper(), name, len(bits), BITS))
            worst = max(hops)
            results.append((channel.upper(), name, len(bits), worst))
            print("address_stages: channel %s, %s: %d bits, worst bit %s at %.3f ns" %
                  (channel.upper(), name, len(bits), worst[1], worst[0] / 1000.0))

    # print the table in flow order
    print("%-8s %-26s %5s %8s %9s %8s" % ("channel", "hop", "bits", "worst", "delay ns", "slack ns"))
    for channel, name, count, (delay, bit, start, cell, pin) in sorted(results, key=lambda item: (
            item[0], [hop[0] for hop in HOPS].index(item[1]))):
        slack = period - delay / 1000.0
        print("%-8s %-26s %5d %8s %9.3f %8.3f" % (channel, name, count, "bit %s" % bit, delay / 1000.0, slack))
        print("         from %s to %s/%s" % (start, cell, pin))
        if slack <= 0:
            failures.append("channel %s, %s: %.3f ns over the %.3f ns period" % (channel, name, delay / 1000.0, period))

    if failures:
        print("address_stages: FAIL %d problems, first: %s" % (len(failures), failures[0]))
        return 1
    print("address_stages: PASS %d hops, each within the %.3f ns %s period" % (len(results), period, args.clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
