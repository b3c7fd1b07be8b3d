#!/usr/bin/env python3
"""Point table unit test: vector generator and record checker."""

import argparse
import os
import random
import subprocess
import sys

SLOTS = 384
MAX_BATCHES = 32
CUT_BUDGET = 3000
MODES = {"drop": 0, "seed": 1, "track": 2, "idle_abort": 3, "reset": 4}
DEFAULTS = {
    "cand": 60, "cand2": 50, "cluster": 30, "fail": 10, "bfail": 5,
    "trip": 15, "move": 64, "delay": 300, "hang": 0,
}


class CaseError(Exception):
    pass


# case description

def read_case(path):
    seed, width, height, rt = 1, 256, 192, 32
    batches = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "seed":
                seed = int(words[1])
            elif key == "geometry":
                width, height = int(words[1]), int(words[2])
            elif key == "rt":
                rt = int(words[1])
            elif key in ("reset", "idle_abort"):
                batches.append({"mode": MODES[key], "width": width, "height": height,
                                "rt": rt, "opts": dict(DEFAULTS)})
            elif key == "batch":
                if words[1] not in ("drop", "seed", "track"):
                    raise CaseError(f"{path}:{number}: unknown mode {words[1]}")
                opts = dict(DEFAULTS)
                opts.update({"cut": None, "abort": None, "reset_at": None})
                for word in words[2:]:
                    name, _, value = word.partition("=")
                    if name == "cut":
                        opts["cut"] = -2 if value == "quiet" else int(value)
                    elif name == "abort":
                        opts["abort"] = int(value)
                    elif name == "reset":
                        opts["reset_at"] = int(value)
                    elif name in DEFAULTS:
                        opts[name] = int(value)
                    else:
                        raise CaseError(f"{path}:{number}: unknown option {name}")
                batches.append({"mode": MODES[words[1]], "width": width, "height": height,
                                "rt": rt, "opts": opts})
            else:
                raise CaseError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not batches:
        raise CaseError(f"{path}: no batches")
    if len(batches) > MAX_BATCHES:
        raise CaseError(f"{path}: more than {MAX_BATCHES} batches")
    return seed, batches


def grid(width, height):
    columns = (width + 31) // 32
    rows = (height + 31) // 32
    return columns, rows


# reference model

def residual_fields(status, script):
    """Bits 94:75 of a record: the forward level-0 fit unless that track failed."""
    forward = script[0]
    if status >= 6 or forward["status"]:
        return 0
    return forward["code"] << 4 | forward["iter"]


def track_outcome(p, script, width, height, rt):
    """Status and new position of one live slot that finished."""
    forward, backward = script
    if forward["status"]:
        return forward["status"], None
    q = (p[0] + forward["dx"], p[1] + forward["dy"])
    if not (0 <= q[0] < 32 * width and 0 <= q[1] < 32 * height):
        return 3, None
    if backward["status"]:
        return backward["status"], None
    b = (q[0] + backward["dx"], q[1] + backward["dy"])
    ex, ey = b[0] - p[0], b[1] - p[1]
    if ex * ex + ey * ey > rt * rt:
        return 1, None
    return 0, q


def replacement(status, new, width, height, candidates):
    columns, rows = grid(width, height)
    cells = columns * rows
    count = [0] * cells
    kept = [None] * cells
    for slot in range(SLOTS):
        if status[slot] == 0:
            x, y = new[slot]
            cell = (y >> 10) * columns + (x >> 10)
            if count[cell] == 0:
                kept[cell] = (x, y)
            count[cell] = min(2, count[cell] + 1)
    free = [slot for slot in range(SLOTS) if new[slot] is None]
    seeded = [False] * SLOTS
    for rank in (0, 1):
        for cell in range(cells):
            if not free:
                return seeded
            valid, cx, cy = candidates[cell][rank]
            if not valid:
                continue
            px = (cell % columns) * 32 + cx
            py = (cell // columns) * 32 + cy
            if count[cell] >= 2:
                continue
            if count[cell] == 1:
                sx, sy = kept[cell]
                if abs(px - (sx >> 5)) <= 3 and abs(py - (sy >> 5)) <= 3:
                    continue
            slot = free.pop(0)
            new[slot] = (px << 5, py << 5)
            seeded[slot] = True
            if count[cell] == 0:
                kept[cell] = new[slot]
            count[cell] += 1
    return seeded


def run_batch(state, batch, candidates, script, timed_out, trace=None):
    """Returns the records, live count, late flag and the new state."""
    mode, width, height, rt = batch["mode"], batch["width"], batch["height"], batch["rt"]
    if mode == MODES["drop"]:
        return [], 0, 0, [None] * SLOTS
    before = list(state) if mode == MODES["track"] else [None] * SLOTS
    status = [7] * SLOTS
    new = [None] * SLOTS
    for slot in range(SLOTS):
        if before[slot] is None:
            continue
        if slot in timed_out:
            status[slot] = 6
        else:
            status[slot], new[slot] = track_outcome(before[slot], script[slot], width, height, rt)
    survivors = list(new)
    seeded = replacement(status, new, width, height, candidates)
    if trace is not None:
        trace.append((width, height, survivors, candidates,
                      [(slot, new[slot]) for slot in range(SLOTS) if seeded[slot]]))
    records = []
    for slot in range(SLOTS):
        if before[slot] is None and new[slot] is None:
            continue
        prev = before[slot] or (0, 0)
        now = new[slot] or (0, 0)
        fields = residual_fields(status[slot], script[slot]) if before[slot] is not None else 0
        word = (slot | status[slot] << 9 | int(seeded[slot]) << 12 | prev[0] << 13 |
                prev[1] << 29 | now[0] << 44 | now[1] << 60 | fields << 75)
        records.append(word)
    live = sum(1 for position in new if position is not None)
    late = int(any(status[slot] == 6 for slot in range(SLOTS)))
    return records, live, late, new


# vector generation

def make_candidates(rng, width, height, opts):
    columns, rows = grid(width, height)
    table = []
    for cell in range(1024):
        if cell >= columns * rows:
            # Entries outside the grid are valid garbage, so a read past the
            # last cell shows up as a wrong seed.
            table.append([(1, rng.randrange(32), rng.randrange(32)) for _ in range(2)])
            continue
        cx, cy = cell % columns, cell // columns
        low_x, high_x = max(0, 3 - cx * 32), min(31, width - 4 - cx * 32)
        low_y, high_y = max(0, 3 - cy * 32), min(31, height - 4 - cy * 32)
        entries = []
        for rank in (0, 1):
            chance = opts["cand"] if rank == 0 else opts["cand2"]
            usable = low_x <= high_x and low_y <= high_y
            if usable and (rank == 0 or entries[0][0]) and rng.randrange(100) < chance:
                if rng.randrange(100) < opts["cluster"]:
                    x = min(max(rng.randint(12, 19), low_x), high_x)
                    y = min(max(rng.randint(12, 19), low_y), high_y)
                else:
                    x, y = rng.randint(low_x, high_x), rng.randint(low_y, high_y)
                entries.append((1, x, y))
            else:
                entries.append((0, rng.randrange(32), rng.randrange(32)))
        table.append(entries)
    return table


def error_vector(rng, rt, fail):
    edges_in = [(rt, 0), (0, -rt), (-rt, 0), (0, rt)]
    edges_out = [(rt, 1), (-1, rt), (rt + 1, 0), (0, -rt - 1)]
    if fail:
        if rng.randrange(3) == 0:
            return rng.choice(edges_out)
        while True:
            ex, ey = rng.randint(-4 * rt - 8, 4 * rt + 8), rng.randint(-4 * rt - 8, 4 * rt + 8)
            if ex * ex + ey * ey > rt * rt:
                return ex, ey
    if rng.randrange(8) == 0:
        return rng.choice(edges_in)
    while True:
        ex, ey = rng.randint(-rt, rt), rng.randint(-rt, rt)
        if ex * ex + ey * ey <= rt * rt:
            return ex, ey


def make_script(rng, batch, live, fields_rng):
    opts, rt = batch["opts"], batch["rt"]
    move = opts["move"]
    script = []
    for slot in range(SLOTS):
        forward = {"status": 0, "dx": rng.randint(-move, move), "dy": rng.randint(-move, move),
                   "delay": rng.randint(1, opts["delay"]), "hang": 0}
        if rng.randrange(100) < opts["fail"]:
            forward["status"] = rng.randint(2, 5)
        backward = {"status": 0, "delay": rng.randint(1, opts["delay"]), "hang": 0}
        if rng.randrange(100) < opts["bfail"]:
            backward["status"] = rng.randint(2, 5)
        ex, ey = error_vector(rng, rt, rng.randrange(100) < opts["trip"])
        backward["dx"], backward["dy"] = ex - forward["dx"], ey - forward["dy"]

        # Every result carries a count and a code, failed ones too, as the engine
        # reports the last level it ran. A window outside ends the track before
        # level 0 or before its first pass, so it reports zeros.
        for task in (forward, backward):
            task["iter"] = fields_rng.randint(1, 15)
            task["code"] = fields_rng.randint(1, 0xFFFF)
            if task["status"] == 3:
                task["iter"] = task["code"] = 0
        script.append((forward, backward))
    candidates = [slot for slot in range(SLOTS) if live[slot] is not None]
    for slot in rng.sample(candidates, min(opts["hang"], len(candidates))):
        forward, backward = script[slot]
        if forward["status"] or rng.randrange(2):
            forward["hang"] = 1
        else:
            backward["hang"] = 1
    return script


def hung_slots(script, state, width, height):
    """Live slots whose tracks never return, so they time out at the cut."""
    hung = set()
    for slot in range(SLOTS):
        if state[slot] is None:
            continue
        forward, backward = script[slot]
        if forward["hang"]:
            hung.add(slot)
        elif not forward["status"] and backward["hang"]:
            x, y = state[slot][0] + forward["dx"], state[slot][1] + forward["dy"]
            if 0 <= x < 32 * width and 0 <= y < 32 * height:
                hung.add(slot)
    return hung


def script_word(task):
    return (task["iter"] << 80 | task["code"] << 64 | task["hang"] << 63 | task["status"] << 60 |
            (task["dx"] & 0xFFFF) << 32 | (task["dy"] & 0xFFFF) << 16 | task["delay"])


def generate(case_path, out_dir):
    seed, batches = read_case(case_path)
    rng = random.Random(seed)
    fields_rng = random.Random(seed + 1000)
    os.makedirs(out_dir, exist_ok=True)
    state = [None] * SLOTS
    lines, cand_lines, script_lines = [f"{len(batches)} {seed}"], [], []
    for k, batch in enumerate(batches):
        opts = batch["opts"]
        candidates = make_candidates(rng, batch["width"], batch["height"], opts)
        script = make_script(rng, batch, state, fields_rng)
        batch["candidates"], batch["script"] = candidates, script
        for entry in candidates:
            for valid, x, y in entry:
                cand_lines.append(f"{valid << 10 | x << 5 | y:03x}")
        for forward, backward in script:
            script_lines.append(f"{script_word(forward):021x}")
            script_lines.append(f"{script_word(backward):021x}")
        cut = opts.get("cut")
        abort = opts.get("abort")
        reset_at = opts.get("reset_at")
        lines.append(" ".join(str(v) for v in (
            batch["mode"], k % 2, (k + 1) % 2, k % 3, (k + 1) % 3, batch["width"],
            batch["height"], batch["rt"], -1 if cut is None else cut,
            -1 if abort is None else abort, -1 if reset_at is None else reset_at)))
        # predict the state for choosing live slots to hang
        if batch["mode"] in (MODES["idle_abort"], MODES["reset"]) or abort is not None or reset_at is not None:
            state = [None] * SLOTS
        else:
            hung = hung_slots(script, state, batch["width"], batch["height"])
            _, _, _, state = run_batch(state, batch, candidates, script, hung)
    cand_lines += ["000"] * ((MAX_BATCHES - len(batches)) * 2048)
    script_lines += ["0" * 21] * ((MAX_BATCHES - len(batches)) * 2 * SLOTS)
    with open(os.path.join(out_dir, "batches.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "cand.hex"), "w") as handle:
        handle.write("// generated by tb/unit/table/table_check.py\n" + "\n".join(cand_lines) + "\n")
    with open(os.path.join(out_dir, "script.hex"), "w") as handle:
        handle.write("// generated by tb/unit/table/table_check.py\n" + "\n".join(script_lines) + "\n")
    return batches


# log check

def parse_log(path):
    if not os.path.exists(path):
        raise CaseError(f"{path} missing")
    events, ended = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "END":
                ended = int(words[1])
                continue
            if kind == "E":
                raise CaseError(f"testbench error at cycle {words[1]}: {' '.join(words[2:])}")
            if kind not in "BTRACXZIWD" or len(kind) != 1:
                raise CaseError(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                values = [int(w) for w in words[1:]] if kind != "W" else \
                    [int(words[1]), int(words[2]), int(words[3], 16)]
            except (ValueError, IndexError):
                raise CaseError(f"{path}:{number}: unparsed line '{line.strip()}'")
            events.append((kind, values))
    if ended is None:
        raise CaseError(f"{path}: no END line, the simulation did not finish")
    if ended:
        raise CaseError(f"{path}: testbench reported {ended} errors")
    return events


def split_batches(events):
    groups, current = {}, None
    for kind, values in events:
        if kind == "B":
            current = {"start": values[0], "mode": values[2], "events": []}
            groups[values[1]] = current
        elif current is not None:
            current["events"].append((kind, values))
        else:
            raise CaseError(f"event {kind} {values} before the first batch")
    return groups


def compare_model(model, trace):
    """Run the model's replace_points on every traced batch and compare the seeds."""
    lines = []
    for width, height, survivors, candidates, _ in trace:
        columns, rows = grid(width, height)
        lines.append(f"BATCH {width} {height}")
        for position in survivors:
            lines.append("0 0 0" if position is None else f"1 {position[0]} {position[1]}")
        for cell in range(columns * rows):
            for valid, x, y in candidates[cell]:
                lines.append(f"{valid} {(cell % columns) * 32 + x} {(cell // columns) * 32 + y}")
    run = subprocess.run([model], input="\n".join(lines) + "\n", stdout=subprocess.PIPE,
                         stderr=subprocess.PIPE, text=True)
    if run.returncode != 0:
        raise CaseError(f"model harness failed: {run.stderr.strip()}")
    words = run.stdout.split()
    position = 0
    for index, (_, _, _, _, expected) in enumerate(trace):
        if position >= len(words) or words[position] != "SEEDED":
            raise CaseError("model harness output cut short")
        count = int(words[position + 1])
        values = [int(w) for w in words[position + 2:position + 2 + 3 * count]]
        position += 2 + 3 * count
        seeds = [(values[3 * i], (values[3 * i + 1], values[3 * i + 2])) for i in range(count)]
        if seeds != expected:
            raise CaseError(f"model replace_points disagrees on traced batch {index}: "
                            f"{seeds[:4]} against {expected[:4]}")
    return len(trace)


def check(case_path, out_dir, log_path, model=None):
    batches = generate(case_path, out_dir)
    events = parse_log(log_path)
    state = [None] * SLOTS
    figures = []
    groups = split_batches(events)
    trace = []
    for k, batch in enumerate(batches):
        mode = batch["mode"]
        if k not in groups:
            raise CaseError(f"batch {k} never started")
        group = groups[k]
        label = f"batch {k}"
        evs = group["events"]
        if group["mode"] != mode:
            raise CaseError(f"{label}: started in mode {group['mode']}, expected {mode}")
        if mode in (MODES["idle_abort"], MODES["reset"]):
            if mode == MODES["idle_abort"] and not any(kind == "A" for kind, _ in evs):
                raise CaseError(f"{label}: no engine_abort for the clock loss")
            if any(kind in "TWD" for kind, _ in evs):
                raise CaseError(f"{label}: activity while no batch runs")
            state = [None] * SLOTS
            figures.append((k, "abort" if mode == MODES["idle_abort"] else "reset", None))
            continue
        aborts = [v[0] for kind, v in evs if kind == "A"]
        cuts = [v[0] for kind, v in evs if kind == "C"]
        dones = [v for kind, v in evs if kind == "D"]
        writes = [v for kind, v in evs if kind == "W"]
        stopped = any(kind in "XZ" for kind, _ in evs)
        tasks = [v for kind, v in evs if kind == "T"]
        results = [v for kind, v in evs if kind == "R"]
        abort_cycle = aborts[0] if aborts else None
        if abort_cycle is not None:
            late_tasks = [t for t in tasks if t[0] > abort_cycle]
            if late_tasks:
                raise CaseError(f"{label}: task handed out after engine_abort: {late_tasks[0]}")

        # task order and start positions
        live_before = state if mode == MODES["track"] else [None] * SLOTS
        script = batch["script"]
        forward_slots = [t[3] for t in tasks if t[2] == 0]
        if forward_slots != sorted(forward_slots) or len(set(forward_slots)) != len(forward_slots):
            raise CaseError(f"{label}: forward tasks out of slot order")
        passed_forward = {}
        for r in results:
            if r[2] == 0 and r[4] == 0:
                passed_forward[r[3]] = (r[5], r[6], r[0])
        # The table holds one pending task and loads it after the previous
        # hand-off, so a forward pass accepted by then has priority.
        backward_at = {t[3]: t[0] for t in tasks if t[2] == 1}
        previous = None
        for t in sorted(tasks):
            if t[2] == 0 and previous is not None:
                for slot, (_, _, passed) in passed_forward.items():
                    if passed <= previous and backward_at.get(slot, 1 << 40) > t[0]:
                        raise CaseError(f"{label}: forward task of slot {t[3]} at {t[0]} went ahead "
                                        f"of the backward task of slot {slot}")
            previous = t[0]
        prev_buf, next_buf = k % 3, (k + 1) % 3
        for t in tasks:
            cycle, engine, direction, slot, x, y, tp, tn = t
            if live_before[slot] is None:
                raise CaseError(f"{label}: task for free slot {slot}")
            if direction == 0:
                if (x, y) != live_before[slot] or (tp, tn) != (prev_buf, next_buf):
                    raise CaseError(f"{label}: forward task of slot {slot} starts at {(x, y)} "
                                    f"buffers {(tp, tn)}, expected {live_before[slot]} "
                                    f"{(prev_buf, next_buf)}")
            else:
                if slot not in passed_forward or passed_forward[slot][2] >= cycle:
                    raise CaseError(f"{label}: backward task of slot {slot} before its forward result")
                if (x, y) != passed_forward[slot][:2] or (tp, tn) != (next_buf, prev_buf):
                    raise CaseError(f"{label}: backward task of slot {slot} starts at {(x, y)} "
                                    f"buffers {(tp, tn)}")

        if stopped:
            if any(kind == "X" for kind, _ in evs) and not aborts:
                raise CaseError(f"{label}: no engine_abort for the clock loss")
            if dones:
                raise CaseError(f"{label}: batch_done after an abort or reset")
            if any(kind == "X" for kind, _ in evs) and not any(kind == "I" for kind, _ in evs):
                raise CaseError(f"{label}: busy never fell after the abort")
            state = [None] * SLOTS
            figures.append((k, "stopped", None))
            continue
        if len(dones) != 1:
            raise CaseError(f"{label}: {len(dones)} batch_done pulses")

        # finished points are those whose last result came before the abort
        finished = set()
        last_final = group["start"]
        for r in results:
            if abort_cycle is not None and r[0] >= abort_cycle:
                continue
            if r[2] == 1 or r[4] != 0:
                finished.add(r[3])
                last_final = max(last_final, r[0])
        live_slots = {s for s in range(SLOTS) if live_before[s] is not None}
        timed_out = live_slots - finished
        if timed_out and not cuts:
            raise CaseError(f"{label}: slots {sorted(timed_out)[:8]} unfinished without a cut")
        if batch["opts"].get("cut") == -2:
            expected_hung = hung_slots(script, live_before, batch["width"], batch["height"])
            if timed_out != expected_hung:
                raise CaseError(f"{label}: timed out {sorted(timed_out)}, hung {sorted(expected_hung)}")

        records, live, late, new_state = run_batch(state, batch, batch["candidates"], script, timed_out,
                                                   trace)
        done_cycle, count, done_live, done_late = dones[0]
        if (count, done_live, done_late) != (len(records), live, late):
            raise CaseError(f"{label}: done count {count} live {done_live} late {done_late}, "
                            f"expected {len(records)} {live} {late}")
        if len(writes) != len(records):
            raise CaseError(f"{label}: {len(writes)} record writes, expected {len(records)}")
        rec_half = (k + 1) % 2
        for index, (write, expected) in enumerate(zip(writes, records)):
            if write[1] != rec_half * 512 + index:
                raise CaseError(f"{label}: record {index} written at {write[1]}")
            if write[2] != expected:
                raise CaseError(f"{label}: record {index} is {write[2]:024x}, expected {expected:024x}"
                                f" (slot {expected & 511})")
        if mode == MODES["track"] and (cuts and abort_cycle is not None or finished):
            since = cuts[0] if cuts and abort_cycle is not None else last_final
            spent = done_cycle - since
            # A cut inside the cell-table clear at batch start waits for it.
            if since - group["start"] < 1100:
                figures.append((k, "early", spent))
            elif spent > CUT_BUDGET:
                raise CaseError(f"{label}: {spent} cycles from the end of tracking to batch_done, "
                                f"budget {CUT_BUDGET}")
            else:
                figures.append((k, "cut" if cuts and abort_cycle is not None else "track", spent))
        else:
            kind = {MODES["seed"]: "seed", MODES["drop"]: "drop"}.get(mode, "empty")
            figures.append((k, kind, done_cycle - group["start"]))
        state = new_state
    if model:
        compared = compare_model(model, trace)
        figures.append((None, f"model replace_points agrees on {compared} batches", None))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("generate", "check"))
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("log", nargs="?")
    parser.add_argument("--model", help="replacement harness built on the bit-exact model")
    args = parser.parse_args()
    try:
        if args.command == "generate":
            batches = generate(args.case, args.out)
            print(f"generated {len(batches)} batches into {args.out}")
        else:
            if not args.log:
                raise CaseError("check needs a log file")
            figures = check(args.case, args.out, args.log, args.model)
            for k, kind, spent in figures:
                if k is None:
                    print(f"  {kind}")
                    continue
                text = "" if spent is None else f" {spent} cycles"
                print(f"  batch {k:2d} {kind:7s}{text}")
            batches = sum(1 for k, _, _ in figures if k is not None)
            print(f"PASS {args.log}: {batches} batches")
    except CaseError as error:
        print(f"FAIL {args.log or args.case}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
