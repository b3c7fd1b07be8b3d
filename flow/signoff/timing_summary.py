#!/usr/bin/env python3
# Seed timing summary

import argparse
import json
import os
import re
import sys

CLOCKS = ["cam_a_pclk", "cam_b_pclk", "clk_sram", "clk_trk", "qspi_sclk"]
RESOURCES = ["TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "MULT18X18D", "TRELLIS_IO"]

CONSTRAINT = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
RELATED = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for\s+(.+?)\s+->\s+(.+?): ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"^(?:Info|Warning|ERROR): (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(?:Info|Warning|ERROR): Hold/min time violation for (?:clock|path) (.+):$")
LUTS = re.compile(r"^Info:\s+Total LUT4s:\s+(\d+)/\s*(\d+)")
FINISHED = re.compile(r"^pnr: seed \d+ finished in (\d+) s with status (\d+)")


def clock_name(raw, known):
    """Map a routed clock net back to the constrained net it came from."""
    name = raw
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name if name in known else None


def read_seed(build, seed):
    folder = os.path.join(build, "pnr", "seed%d" % seed)
    result = {"seed": seed, "errors": [], "clocks": {}, "related": [], "hold": None, "hold_paths": [],
              "luts": None, "use": {}, "seconds": None, "status": None, "bitstream": 0}
    errors = result["errors"]
    log_path = os.path.join(folder, "nextpnr.log")
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(log_path):
        errors.append("no %s" % log_path)
        return result
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()

    # collect the targets nextpnr applied
    targets = {}
    for line in lines:
        match = CONSTRAINT.match(line)
        if match:
            targets[match.group(1)] = float(match.group(2))
        match = DERIVED.match(line)
        if match:
            targets[match.group(2)] = float(match.group(1))
    result["targets"] = targets
    if not targets:
        errors.append("no clock constraint lines in the log")

    # keep only the analysis of the finished routing
    routed = [n for n, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        errors.append("routing did not complete")
        read_run(build, seed, result)
        return result
    tail = lines[routed[-1]:]
    if not any(line.startswith("Info: Program finished normally.") for line in tail):
        errors.append("nextpnr did not finish normally")
    for line in lines:
        match = LUTS.match(line)
        if match:
            result["luts"] = (int(match.group(1)), int(match.group(2)))
            break

    for line in tail:
        if "Max frequency for clock" in line:
            match = FMAX.match(line)
            if not match:
                errors.append("unparsed line: %s" % line)
                continue
            name = clock_name(match.group(1), targets)
            if name is None:
                errors.append("clock %s matches no constrained net" % match.group(1))
                continue
            achieved, target = float(match.group(2)), float(match.group(4))
            result["clocks"][name] = {"achieved": achieved, "target": target, "word": match.group(3)}
        elif "Max frequency for" in line:
            match = RELATED.match(line)
            if not match:
                errors.append("unparsed line: %s" % line)
                continue
            result["related"].append((match.group(1), match.group(2), float(match.group(3)), match.group(4),
                                      float(match.group(5))))
        elif "Hold/min time violation" in line:
            match = HOLD.match(line)
            if match:
                result["hold"] = (result["hold"] or 0) + int(match.group(1))
                continue
            match = HOLD_PATH.match(line)
            if not match:
                errors.append("unparsed line: %s" % line)
                continue
            result["hold_paths"].append(match.group(1))
    if result["hold"] is None:
        result["hold"] = 0
    if result["hold_paths"] and result["hold"] == 0:
        errors.append("hold violation paths listed without a count")
    if not result["clocks"]:
        errors.append("no Max frequency lines after routing")

    # take utilization and fmax from the report and compare
    if not os.path.isfile(report_path):
        errors.append("no %s" % report_path)
    else:
        try:
            with open(report_path) as handle:
                report = json.load(handle)
            use = report["utilization"]
            fmax = report["fmax"]
        except (ValueError, KeyError) as error:
            errors.append("report %s unreadable: %s" % (report_path, error))
        else:
            for resource in RESOURCES:
                if resource not in use:
                    errors.append("report has no %s" % resource)
                else:
                    result["use"][resource] = (use[resource]["used"], use[resource]["available"])
            report_clocks = {}
            for raw, entry in fmax.items():
                name = clock_name(raw, targets)
                if name is None:
                    errors.append("report clock %s matches no constrained net" % raw)
                else:
                    report_clocks[name] = entry
            if set(report_clocks) != set(result["clocks"]):
                errors.append("log clocks %s and report clocks %s differ" %
                              (sorted(result["clocks"]), sorted(report_clocks)))
            for name, entry in report_clocks.items():
                if name in result["clocks"]:
                    result["clocks"][name]["achieved"] = entry["achieved"]
                    result["clocks"][name]["target"] = entry["constraint"]

    # note the bitstream that flow/pnr.sh packs after a clean run
    bitstream = os.path.join(folder, "talus_top.bit")
    result["bitstream"] = os.path.getsize(bitstream) if os.path.isfile(bitstream) else 0

    read_run(build, seed, result)
    return result


def read_run(build, seed, result):
    """Take the run time, status and any stop that flow/pnr.sh printed."""
    out_path = os.path.join(build, "pnr-seed%d.out" % seed)
    if os.path.isfile(out_path):
        with open(out_path, errors="replace") as handle:
            for line in handle:
                match = FINISHED.match(line)
                if match:
                    result["seconds"] = int(match.group(1))
                    result["status"] = int(match.group(2))
                if line.startswith("pnr_watch: FAIL stopping the run: "):
                    result["errors"].append("stopped: " + line[len("pnr_watch: FAIL stopping the run: "):].strip())


def judge(result, required):
    """Return the reasons a seed fails its timing."""
    reasons = list(result["errors"])
    for name in required:
        if name not in result["clocks"]:
            reasons.append("%s has no timing result" % name)
    for name, entry in result["clocks"].items():
        if name in result.get("targets", {}) and abs(result["targets"][name] - entry["target"]) > 0.05:
            reasons.append("%s timed at %.2f MHz, constrained to %.2f MHz" %
                           (name, entry["target"], result["targets"][name]))
        if not entry["achieved"] > entry["target"]:
            reasons.append("%s reaches %.2f MHz of %.2f MHz" % (name, entry["achieved"], entry["target"]))
        elif entry["word"] != "PASS":
            reasons.append("%s marked %s by nextpnr" % (name, entry["word"]))
    for start, end, achieved, word, target in result["related"]:
        if word != "PASS" or not achieved > target:
            reasons.append("%s -> %s reaches %.2f MHz of %.2f MHz" % (start, end, achieved, target))
    if result["hold"]:
        reasons.append("%d hold violations" % result["hold"])
    if result["status"] not in (None, 0):
        reasons.append("flow/pnr.sh exited with status %d" % result["status"])
    return reasons


def main():
    parser = argparse.ArgumentParser(description="Summarize the nextpnr runs of several seeds")
    parser.add_argument("build", help="build folder holding pnr/seedN")
    parser.add_argument("seeds", nargs="+", type=int)
    parser.add_argument("--committed", type=int, default=1, help="seed that the release uses")
    parser.add_argument("--clocks", default=",".join(CLOCKS), help="clocks that must have a result")
    parser.add_argument("--min-seeds", type=int, default=4)
    parser.add_argument("--no-bitstream", dest="bitstream", action="store_false",
                        help="do not require the packed bitstream of the committed seed")
    args = parser.parse_args()
    required = [name for name in args.clocks.split(",") if name]

    if args.committed not in args.seeds:
        print("timing_summary: FAIL the committed seed %d is not among %s" % (args.committed, args.seeds))
        return 1
    if len(set(args.seeds)) < args.min_seeds:
        print("timing_summary: FAIL %d seeds given, %d required" % (len(set(args.seeds)), args.min_seeds))
        return 1

    passed = []
    for seed in args.seeds:
        print("timing_summary: reading seed %d" % seed)
        result = read_seed(args.build, seed)
        reasons = judge(result, required)

        # print the seed
        runtime = "%d s" % result["seconds"] if result["seconds"] is not None else "not recorded"
        print("seed %d%s, run time %s" % (seed, " (committed)" if seed == args.committed else "", runtime))
        print("  %-12s %10s %10s %10s" % ("clock", "target", "achieved", "slack"))
        worst = None
        for name in sorted(result["clocks"]):
            entry = result["clocks"][name]
            slack = 1000.0 / entry["target"] - 1000.0 / entry["achieved"]
            worst = slack if worst is None else min(worst, slack)
            print("  %-12s %6.2f MHz %6.2f MHz %7.3f ns" % (name, entry["target"], entry["achieved"], slack))
        for start, end, achieved, word, target in result["related"]:
            print("  %s -> %s: %.2f MHz at %.2f MHz" % (start, end, achieved, target))
        print("  worst setup slack: %s" % ("%.3f ns" % worst if worst is not None else "none"))
        print("  hold violations: %d%s" % (result["hold"] or 0,
                                            "".join("\n    " + path for path in result["hold_paths"])))
        if result["luts"]:
            print("  LUT4: %d of %d" % result["luts"])
        for resource in RESOURCES:
            if resource in result["use"]:
                print("  %s: %d of %d" % ((resource,) + result["use"][resource]))
        print("  bitstream: %s" % ("%d bytes" % result["bitstream"] if result["bitstream"] else "none"))
        if seed == args.committed and args.bitstream and not result["bitstream"]:
            reasons.append("no packed bitstream")
        for reason in reasons:
            print("  FAIL %s" % reason)
        print("  seed %d %s" % (seed, "meets every clock" if not reasons else "fails"))
        if not reasons:
            passed.append(seed)

    others = [seed for seed in passed if seed != args.committed]
    if args.committed not in passed:
        print("timing_summary: FAIL the committed seed %d fails its checks" % args.committed)
        return 1
    if not others:
        print("timing_summary: FAIL no seed other than %d meets timing" % args.committed)
        return 1
    print("timing_summary: PASS seeds %s meet every clock" % " ".join(str(seed) for seed in passed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
