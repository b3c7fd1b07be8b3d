#!/usr/bin/env python3
"""Router watch for nextpnr"""
import argparse
import os
import re
import signal
import subprocess
import sys
import time

# Progress is judged on the router's own count of arcs processed (IterCnt),
# never on its time columns, so the verdict on a given netlist and seed is the
# same on every machine and under any load. runs/router-watch.md derives both
# figures from the release logs.
WINDOW = 10000
DROP = 400

HEADER = re.compile(r"^Info:\s+IterCnt \|\s+w/ripup\s+wo/ripup \|\s+w/r\s+wo/r \|\s+arcs\| batch\(sec\) total\(sec\)\|")
PROGRESS = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([0-9.]+)\s+([0-9.]+)\|")


class Watch:
    """Progress of one router, fed one log line at a time"""

    def __init__(self, window=WINDOW, drop=DROP):
        self.window = window
        self.drop = drop
        self.in_table = False
        self.points = []        # (arcs processed, remaining arcs, routing seconds)
        self.worst = None       # (fall over needed, earlier point, point)
        self.verdict = None

    def feed(self, line):
        # start a new table
        if HEADER.match(line):
            self.in_table = True
            self.points = []
            self.worst = None
            return None
        if not self.in_table:
            return None

        # the table ends at the first line that is not a progress line
        match = PROGRESS.match(line)
        if not match:
            if line.startswith("Info:") and "|" in line:
                raise ValueError("unparsed router progress line: " + line.rstrip())
            self.in_table = False
            return None
        processed, remaining, seconds = int(match.group(1)), int(match.group(6)), float(match.group(8))
        if self.points and processed <= self.points[-1][0]:
            raise ValueError("arcs processed went from %d to %d: %s" % (self.points[-1][0], processed, line.rstrip()))
        self.points.append((processed, remaining, seconds))

        # compare with the last point at least one window earlier
        earlier = None
        for point in self.points:
            if point[0] > processed - self.window:
                break
            earlier = point
        if earlier is None or earlier[1] == 0:
            return None

        # Near the end fewer arcs remain than the drop asks for, so ask for half of them instead.
        needed = min(self.drop, earlier[1] / 2.0)
        fall = earlier[1] - remaining
        if self.worst is None or fall / needed < self.worst[0]:
            self.worst = (fall / needed, earlier, self.points[-1])
        if fall < needed:
            self.verdict = ("router stopped converging: %d arcs remain after %d processed (%.0f s of routing), "
                            "against %d after %d, fewer than %d less in %d arcs processed"
                            % (remaining, processed, seconds, earlier[1], earlier[0], round(needed), self.window))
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
    processed, remaining, seconds = watch.points[-1]
    print("pnr_watch: would not stop: %d arcs remain after %d processed (%.0f s of routing), %d progress lines"
          % (remaining, processed, seconds, len(watch.points)))
    if watch.worst:
        ratio, earlier, point = watch.worst
        print("pnr_watch: slowest window: %d to %d arcs from %d to %d processed, %.2f times the fall needed"
              % (earlier[1], point[1], earlier[0], point[0], ratio))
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

        # read the lines written since the last poll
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

        # wall-clock backstop
        if time.time() - start > args.limit:
            return stop(124, "the hard limit of %d s has passed" % args.limit)


def main():
    parser = argparse.ArgumentParser(
        description="Stop a nextpnr run whose router1 no longer converges: fewer than DROP remaining arcs "
        "less over the last WINDOW arcs processed, or fewer than half of them once fewer than 2 x DROP remain.")
    sub = parser.add_subparsers(dest="mode", required=True)
    p_run = sub.add_parser("run", help="run the command and follow its log; exits with the command's status, "
                           "125 when the rule stopped it, 126 on an unparsed progress line, 124 at the hard limit")
    p_run.add_argument("--log", required=True, help="the log that the command writes")
    p_run.add_argument("--limit", type=int, required=True, help="hard limit in wall-clock seconds")
    p_run.add_argument("--poll", type=float, default=20.0)
    p_run.add_argument("--window", type=int, default=WINDOW, help="arcs processed")
    p_run.add_argument("--drop", type=int, default=DROP, help="remaining arcs")
    p_run.add_argument("command", nargs=argparse.REMAINDER)
    p_replay = sub.add_parser("replay", help="apply the rule to a log; exits 0 when it would stop the run, 1 when "
                              "not, 2 on a log without router progress or with a line it cannot parse")
    p_replay.add_argument("log")
    p_replay.add_argument("--window", type=int, default=WINDOW, help="arcs processed")
    p_replay.add_argument("--drop", type=int, default=DROP, help="remaining arcs")
    args = parser.parse_args()
    if args.mode == "run":
        if args.command and args.command[0] == "--":
            args.command = args.command[1:]
        return run(args)
    return replay(args)


if __name__ == "__main__":
    sys.exit(main())
