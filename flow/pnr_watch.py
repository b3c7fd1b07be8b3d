#!/usr/bin/env python3
"""Stop a place and route run whose router has stopped converging

nextpnr's router prints a progress line every 1,000 arcs, with the arcs that
remain to be routed and the routing time so far:

    Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
    Info:     322000 |    63288     252875 |  411   589 |     84861|       5.99    2331.44|

A congested placement keeps ripping up the same arcs: the remaining arcs stay
flat and each batch takes minutes. The rule below stops such a run when the
remaining arcs have fallen by less than DROP (2%) over the last WINDOW (900 s)
of routing time. The converging seeds of the release 1.1 runs fell by 9.5% or
more over every such window. The rule is judged on the router's own time
column, so the time that placement takes does not count, but a slower or more
loaded machine still routes fewer arcs per window. A hard limit in wall-clock
seconds is kept as a backstop for a run that hangs outside the router.

run:    runs the command, follows its log and stops it by the rule. Exits with
        the command's status, 125 when the rule stopped it, or 124 at the hard
        limit.
replay: applies the rule to a log, finished or not, and prints where it would
        have stopped the run. Exits 0 when it would have stopped it, 1 when not,
        and 2 on a log without router progress or with a line it cannot parse.
"""
import argparse
import os
import re
import signal
import subprocess
import sys
import time

WINDOW = 900.0
DROP = 0.02

HEADER = re.compile(r"^Info:\s+IterCnt \|\s+w/ripup\s+wo/ripup \|\s+w/r\s+wo/r \|\s+arcs\| batch\(sec\) total\(sec\)\|")
PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([0-9.]+)\s+([0-9.]+)\|")


class Watch:
    """Progress of one router, fed one log line at a time"""

    def __init__(self, window=WINDOW, drop=DROP):
        self.window = window
        self.drop = drop
        self.in_table = False
        self.points = []        # (total seconds, remaining arcs)
        self.verdict = None

    def feed(self, line):
        if HEADER.match(line):
            self.in_table = True
            return None
        if not self.in_table:
            return None
        match = PROGRESS.match(line)
        if not match:
            # the table ends at the first line that is not a progress line
            if line.startswith("Info:") and "|" in line:
                raise ValueError("unparsed router progress line: " + line.rstrip())
            self.in_table = False
            return None
        iteration, remaining, total = int(match.group(1)), int(match.group(6)), float(match.group(8))
        self.points.append((total, remaining))
        if total < self.window:
            return None
        # the last point at least one window before this one
        earlier = None
        for seconds, arcs in self.points:
            if seconds <= total - self.window:
                earlier = (seconds, arcs)
            else:
                break
        if earlier is None or earlier[1] == 0:
            return None
        if remaining > (1.0 - self.drop) * earlier[1]:
            self.verdict = ("router stopped converging: %d arcs remain after %.0f s of routing (iteration %d), "
                            "against %d at %.0f s, less than %.0f%% fewer in %.0f s"
                            % (remaining, total, iteration, earlier[1], earlier[0], 100 * self.drop, self.window))
            return self.verdict
        return None


def replay(args):
    watch = Watch(args.window, args.drop)
    with open(args.log, errors="replace") as handle:
        for line in handle:
            try:
                verdict = watch.feed(line)
            except ValueError as error:
                print("pnr_watch: FAIL " + str(error))
                return 2
            if verdict:
                print("pnr_watch: would stop: " + verdict)
                return 0
    if not watch.points:
        print("pnr_watch: FAIL no router progress line in " + args.log)
        return 2
    total, remaining = watch.points[-1]
    print("pnr_watch: would not stop: %d arcs remain after %.0f s of routing, %d progress lines"
          % (remaining, total, len(watch.points)))
    return 1


def run(args):
    if not args.command:
        print("pnr_watch: FAIL no command")
        return 2
    if os.path.exists(args.log):
        os.remove(args.log)
    start = time.time()
    process = subprocess.Popen(args.command, start_new_session=True)
    watch = Watch(args.window, args.drop)
    handle = None
    pending = ""

    def stop(status, message):
        print("pnr_watch: FAIL stopping the run: " + message, flush=True)
        try:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        return status

    while True:
        try:
            status = process.wait(timeout=args.poll)
            return status
        except subprocess.TimeoutExpired:
            pass
        if handle is None and os.path.exists(args.log):
            handle = open(args.log, errors="replace")
        if handle is not None:
            pending += handle.read()
            lines = pending.split("\n")
            pending = lines.pop()
            for line in lines:
                try:
                    verdict = watch.feed(line)
                except ValueError as error:
                    return stop(126, str(error))
                if verdict:
                    return stop(125, verdict)
        if time.time() - start > args.limit:
            return stop(124, "the hard limit of %d s has passed" % args.limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="mode", required=True)
    p_run = sub.add_parser("run")
    p_run.add_argument("--log", required=True, help="the log that the command writes")
    p_run.add_argument("--limit", type=int, required=True, help="hard limit in wall-clock seconds")
    p_run.add_argument("--poll", type=float, default=20.0)
    p_run.add_argument("--window", type=float, default=WINDOW)
    p_run.add_argument("--drop", type=float, default=DROP)
    p_run.add_argument("command", nargs=argparse.REMAINDER)
    p_replay = sub.add_parser("replay")
    p_replay.add_argument("log")
    p_replay.add_argument("--window", type=float, default=WINDOW)
    p_replay.add_argument("--drop", type=float, default=DROP)
    args = parser.parse_args()
    if args.mode == "run":
        if args.command and args.command[0] == "--":
            args.command = args.command[1:]
        return run(args)
    return replay(args)


if __name__ == "__main__":
    sys.exit(main())
