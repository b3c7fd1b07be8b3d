#!/usr/bin/env python3
# Judge a full-length rate run
import argparse
import re
import sys

BATCH = re.compile(r"^rates: camera (\d) batch of frame (\d+), mode (\d+), (\d+) records, (\d+) live, ([0-9.]+) us of a "
                   r"([0-9.]+) us frame period \(([0-9.]+)%\), (\d+) patch reads at ([0-9.]+) M words/s, (\d+) writes, "
                   r"started at ([0-9.]+) us(, late)?(, cut)?$")
FRAME = re.compile(r"^rates: camera (\d) frame (\d+), period ([0-9.]+) us, SRAM (\d+) reads and (\d+) writes, "
                   r"([0-9.]+) M words/s$")
RUNNING = re.compile(r"^rates: camera (\d) batch of frame (\d+) still running after ([0-9.]+) us, (\d+) patch reads$")
MODEL = re.compile(r"^vectors: camera (\d) batch of frame (\d+): (\d+) points, (\d+) level tracks, (\d+) with (\d+) "
                   r"iteration passes, (\d+) iteration passes$")
CUTOFF = re.compile(r"^\s*write\s+-1\s+-1\s+-1\s+([AB])\.CUTOFF\s+(\S+)")
MODE_TRACK = 2


def read_config(path):
    config = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            config[key] = int(value)
    for key in ("width", "height", "hblank", "vblank", "fvlv", "period0_ps", "period1_ps", "start0_ps", "start1_ps",
                "frames0", "frames1"):
        if key not in config:
            raise ValueError("%s has no %s" % (path, key))
    return config


def read_cutoffs(path):
    cutoff = {0: 790, 1: 790}
    with open(path) as handle:
        for line in handle:
            match = CUTOFF.match(line.split("#")[0])
            if match:
                cutoff[0 if match.group(1) == "A" else 1] = int(match.group(2), 0)
    return cutoff


# Return the pin time of the cut of this frame's batch, or None when no next frame is sent
def cut_time_us(config, cutoff, camera, frame):
    following = frame + 1
    if following >= config["frames%d" % camera]:
        return None
    line = config["width"] + config["hblank"]
    period = config["period%d_ps" % camera]
    rise = config["start%d_ps" % camera] + following * (config["height"] + config["vblank"]) * line * period
    cut_line = rise + (config["fvlv"] + cutoff[camera] * line) * period
    fv_fall = rise + (2 * config["fvlv"] + (config["height"] - 1) * line + config["width"]) * period
    return min(cut_line, fv_fall) / 1e6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulation log with the rate monitor lines")
    parser.add_argument("--run-log", required=True, help="case runner output with the model's batch lines")
    parser.add_argument("--config", required=True, help="config.txt of the vectors")
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--points", type=int, default=384)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--budget-us", type=float, default=14000.0)
    parser.add_argument("--usable", type=float, default=105.0)
    parser.add_argument("--worst-case", action="store_true",
                        help="every level track runs 8 passes in the model, and each batch stays within the usable load")
    args = parser.parse_args()

    problems = []
    config = read_config(args.config)
    cutoff = read_cutoffs(args.scenario)

    # read the monitor lines
    batches, frames, unfinished = [], [], []
    with open(args.log, errors="replace") as handle:
        for line in handle:
            if not line.startswith("rates:"):
                continue
            text = line.strip()
            for pattern, store in ((BATCH, batches), (FRAME, frames), (RUNNING, unfinished)):
                match = pattern.match(text)
                if match:
                    store.append(match.groups())
                    break
            else:
                problems.append("unparsed line: %s" % text)

    # read the model's iteration counts
    model = {}
    with open(args.run_log, errors="replace") as handle:
        for line in handle:
            if line.startswith("vectors: camera") and " batch of frame " in line:
                match = MODEL.match(line.strip())
                if not match:
                    problems.append("unparsed model line: %s" % line.strip())
                    continue
                camera, frame, points, levels, full, iter_max, passes = (int(value) for value in match.groups())
                model[(camera, frame)] = (points, levels, full, iter_max, passes)

    print("Model tracking batches")
    print("%-7s %-6s %7s %8s %12s %9s %12s" % ("camera", "frame", "points", "levels", "at ITER_MAX", "passes",
                                                "per level"))
    for (camera, frame), (points, levels, full, iter_max, passes) in sorted(model.items()):
        print("%-7d %-6d %7d %8d %12d %9d %12.2f" % (camera, frame, points, levels, full, passes,
                                                      passes / levels if levels else 0.0))
        if args.worst_case:
            if points != args.points:
                problems.append("model: camera %d batch of frame %d tracks %d points, not %d"
                                % (camera, frame, points, args.points))
            if levels != 6 * points or full != levels or iter_max != 8:
                problems.append("model: camera %d batch of frame %d has %d of %d level tracks at %d of 8 passes"
                                % (camera, frame, full, 6 * points, iter_max))
    for camera in (0, 1):
        count = sum(1 for key in model if key[0] == camera)
        if count < 2:
            problems.append("model: camera %d has %d tracking batches, 2 needed" % (camera, count))

    # a batch that ends before the second frame starts is judged against the first measured period
    measured = {}
    for camera, number, period, reads, writes, rate in frames:
        measured.setdefault(camera, period)

    print()
    print("Batches")
    print("%-7s %-6s %5s %8s %5s %10s %10s %7s %10s %8s %9s %9s %8s %7s %s" % (
        "camera", "frame", "mode", "records", "live", "batch us", "window us", "window", "margin us", "budget",
        "reads", "writes", "M w/s", "usable", "flags"))
    tracked = {0: 0, 1: 0}
    finished = set()
    for (camera, number, mode, records, live, took, period, share, reads, rate, writes, started, late,
         cut) in batches:
        took, started = float(took), float(started)
        if float(period) <= 0.0 and camera in measured:
            period = measured[camera]
        cut_at = cut_time_us(config, cutoff, int(camera), int(number))
        window = cut_at - started if cut_at is not None else None
        margin = cut_at - (started + took) if cut_at is not None else None
        load = (int(reads) + int(writes)) / took if took > 0.0 else 0.0
        flags = " ".join(flag.strip(", ") for flag in (late, cut) if flag) or "-"
        budget = "%7.1f%%" % (100.0 * took / args.budget_us) if int(mode) == MODE_TRACK else "-"
        print("%-7s %-6s %5s %8s %5s %10.1f %10s %7s %10s %8s %9s %9s %8.1f %6.1f%% %s" % (
            camera, number, mode, records, live, took, "%.1f" % window if window is not None else "-",
            "%.1f%%" % (100.0 * took / window) if window else "-", "%.1f" % margin if margin is not None else "-",
            budget, reads, writes, load, 100.0 * load / args.usable, flags))
        if late or cut:
            problems.append("camera %s batch of frame %s was %s" % (camera, number, flags))
        if float(period) <= 0.0 or took >= float(period):
            problems.append("camera %s batch of frame %s took %.1f us of a %s us period" % (camera, number, took, period))
        if margin is not None and margin <= 0.0:
            problems.append("camera %s batch of frame %s ended %.1f us after its cutoff" % (camera, number, -margin))
        # A batch whose points stop early is paced by the fetch and draws what the fetch path allows, so only
        # the worst case is held to the usable load while it runs.
        if args.worst_case and load > args.usable:
            problems.append("camera %s batch of frame %s used %.1f M words/s of %.0f usable"
                            % (camera, number, load, args.usable))
        if int(live) >= args.points and int(records) >= args.points:
            tracked[int(camera)] += 1
        if int(mode) == MODE_TRACK:
            finished.add((int(camera), int(number)))
    # a batch starts before the next FV rises, so the monitor sees it running there
    for camera, number, took, reads in unfinished:
        print("%-7s %-6s running at the next FV rise, %s us after its start, %s patch reads" % (camera, number, took,
                                                                                               reads))
    for camera, frame in sorted(model):
        if (camera, frame) not in finished:
            problems.append("camera %d batch of frame %d never finished in the simulation" % (camera, frame))

    print()
    print("Frame periods")
    print("%-7s %-6s %12s %10s %10s %10s %8s" % ("camera", "frame", "period us", "reads", "writes", "M words/s", "usable"))
    for camera, number, period, reads, writes, rate in frames:
        print("%-7s %-6s %12s %10s %10s %10s %7.1f%%" % (camera, number, period, reads, writes, rate,
                                                        100.0 * float(rate) / args.usable))
        if float(rate) > args.usable:
            problems.append("camera %s frame %s used %s M words/s of %.0f usable" % (camera, number, rate, args.usable))
    for camera in (0, 1):
        if tracked[camera] < 3:
            problems.append("camera %d has %d batches of %d points, 3 needed" % (camera, tracked[camera], args.points))

    print()
    print("rates: %d batches and %d frame periods measured in %d s of simulation" % (len(batches), len(frames),
                                                                                    args.seconds))
    for problem in problems:
        print("rates: FAIL %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("rates: FAIL %s" % error)
        sys.exit(1)
