#!/usr/bin/env python3
"""Planted faults

draw: picks lines of the design and the flow at random and one fault for each
      from a fixed list of operators, and appends the rows to the fault table.
      With --since REF it picks only among lines added or changed since that commit.
run:  applies each row of the table to a fresh copy of the tree, runs the
      check named in the row and fails unless that check fails.
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/faults/table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]

# fixed list of operators: name, pattern, replacement
OPERATORS = [
    ("negate-condition", r"\bif \((.+)\)", r"if (!(\1))"),
    ("relational", r"(?<![<>=!])<(?![<=])", "<="),
    ("relational", r"(?<![<>=!])>(?![>=])", ">="),
    ("relational", r"<=(?!\s*\S+\s*;\s*$)", "<"),
    ("equality", r"==", "!="),
    ("equality", r"!=", "=="),
    ("arithmetic", r"(?<=\w) \+ (?=\w)", " - "),
    ("arithmetic", r"(?<=\w) - (?=\w)", " + "),
    ("logic", r" && ", " || "),
    ("logic", r" \|\| ", " && "),
    ("bit-constant", r"1'b0", "1'b1"),
    ("bit-constant", r"1'b1", "1'b0"),
    ("constant", r"(?<![\w'.])([2-9]|[1-9][0-9]+)(?![\w'.])", None),
    ("frequency", r"(FREQUENCY PORT \"\w+\" )([0-9.]+)( MHZ;)", None),
    ("io-standard", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18"),
    ("io-standard", r"IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33"),
]

# the check that must catch a fault in each file
CHECKS = [
    (r"^flow/talus\.lpf$", "python3 flow/check_constraints.py ../../synth/talus_top.json flow/talus.lpf "
                           "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"),
    (r"^rtl/host/", "bash tb/unit/host/run.sh"),
    (r"^rtl/video/corner", "bash tb/unit/corner/run.sh"),
    (r"^rtl/video/", "bash tb/unit/video/run.sh"),
    (r"^rtl/memory/buffer", "bash tb/unit/buffers/run.sh"),
    (r"^rtl/memory/", "bash tb/unit/memory/run.sh"),
    (r"^rtl/track/point_table|^rtl/track/table", "bash tb/unit/table/run.sh"),
    (r"^rtl/track/", "bash tb/unit/engine/run.sh"),
]


def check_for(path):
    for pattern, command in CHECKS:
        if re.search(pattern, path):
            return command
    return None


def mutate(text, operator):
    for name, pattern, replacement in OPERATORS:
        if name != operator or not re.search(pattern, text):
            continue
        if name == "constant":
            return re.sub(pattern, lambda m: str(int(m[1]) + 1), text, count=1)
        if name == "frequency":
            return re.sub(pattern, lambda m: f"{m[1]}{float(m[2]) / 2}{m[3]}", text, count=1)
        return re.sub(pattern, replacement, text, count=1)
    return None


def candidates(text):
    code = text.split("//")[0]
    if not code.strip() or code.strip().startswith("#"):
        return []
    return sorted({name for name, pattern, _ in OPERATORS if re.search(pattern, code)})


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row.setdefault("note", "")
        if row["note"] is None:
            row["note"] = ""
    return rows


def changed_lines(path, since):
    """Line numbers of path that differ from commit since."""
    diff = subprocess.run(["git", "diff", "-U0", since, "--", path], capture_output=True, text=True, check=True).stdout
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.M):
        start, count = int(match[1]), int(match[2] or 1)
        numbers.update(range(start - 1, start - 1 + count))
    return sorted(numbers)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = sorted(args.files)
    allowed = {path: changed_lines(path, args.since) for path in files} if args.since else None
    if allowed is not None:
        files = [path for path in files if allowed[path]]
        if not files:
            sys.exit(f"faults: no line of the files changed since {args.since}")
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = rng.choice(files)
        check = check_for(path)
        if check is None:
            continue
        lines = open(path).read().split("\n")
        number = rng.choice(allowed[path]) if allowed is not None else rng.randrange(len(lines))
        operators = candidates(lines[number])
        if not operators:
            continue
        operator = rng.choice(operators)
        mutated = mutate(lines[number].split("//")[0], operator)
        if mutated is None or mutated == lines[number]:
            continue
        comment = lines[number][len(lines[number].split("//")[0]):]
        rows.append({"id": str(len(rows) + 1), "file": path, "line": str(number + 1), "operator": operator,
                     "original": lines[number], "mutated": mutated + comment, "check": check, "note": ""})
        print(f"faults: drew row {len(rows)}: {path}:{number + 1} {operator}")
        added += 1
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def copy_tree(tracked, folder):
    shutil.rmtree(folder, ignore_errors=True)
    for path in tracked:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isfile(path):
            shutil.copy2(path, target)


def run_check(check, folder, timeout):
    """Run a check in a folder, keep its log, and return its exit status."""
    try:
        result = subprocess.run(check, shell=True, cwd=folder, capture_output=True, text=True, timeout=timeout)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = f"faults: time-out after {timeout} s\n{error}", None
    with open(os.path.join(folder, "check.log"), "w") as log:
        log.write(output)
    return status


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("faults: the fault table is empty")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    failures = []
    selected = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        # a fault shown to be equivalent stays listed with its reason and is not run
        if row.get("note", "").startswith("equivalent"):
            print(f"faults: row {row['id']}: listed as {row['note']}")
            continue
        selected.append(row)

    # A row counts as caught only if its check passes on the clean design,
    # so that a missing file, a broken check or a time-out is never taken for
    # a catch. The clean runs go first, side by side, then the faults.
    checks = []
    for row in selected:
        if row["check"] not in checks:
            checks.append(row["check"])
    clean_folders = {}
    for number, check in enumerate(checks, 1):
        clean = os.path.join(args.build, f"clean{number}")
        copy_tree(tracked, clean)
        clean_folders[check] = clean
        print(f"faults: running '{check}' on the clean design")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        statuses = dict(zip(checks, pool.map(lambda c: run_check(c, clean_folders[c], args.timeout), checks)))
    baselines = {}
    for check in checks:
        baselines[check] = statuses[check] == 0
        if not baselines[check]:
            print(f"faults: '{check}' fails on the clean design, see {clean_folders[check]}/check.log")

    # apply each fault to its own copy; the line must still be there
    runs = []
    for row in selected:
        if not baselines[row["check"]]:
            failures.append(f"row {row['id']}: its check fails on the clean design")
            continue
        copy = os.path.join(args.build, f"fault{row['id']}")
        copy_tree(tracked, copy)
        target = os.path.join(copy, row["file"])
        lines = open(target).read().split("\n")
        number = int(row["line"]) - 1
        if number >= len(lines) or lines[number] != row["original"]:
            # the line may have moved; it is gone unless its text is there exactly once
            places = [i for i, text in enumerate(lines) if text == row["original"]]
            if len(places) != 1:
                failures.append(f"row {row['id']}: line {row['file']}:{row['line']} is gone")
                continue
            number = places[0]
            print(f"faults: row {row['id']}: line moved to {row['file']}:{number + 1}")
        lines[number] = row["mutated"]
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        print(f"faults: row {row['id']}: {row['file']}:{row['line']} {row['operator']}, running '{row['check']}'")
        runs.append((row, copy))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        statuses = list(pool.map(lambda item: run_check(item[0]["check"], item[1], args.timeout), runs))
    caught = 0
    for (row, copy), status in zip(runs, statuses):
        if status is None:
            print(f"faults: row {row['id']}: time-out, see {copy}/check.log")
            failures.append(f"row {row['id']}: its check timed out")
        elif status != 0:
            print(f"faults: row {row['id']}: caught")
            caught += 1
        else:
            print(f"faults: row {row['id']}: NOT caught")
            failures.append(f"row {row['id']}: {row['file']}:{row['line']} {row['operator']} was not caught")
    for failure in failures:
        print(f"faults: FAIL {failure}")
    print(f"faults: {caught} passed, {len(failures)} failed")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--count", type=int, required=True)
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--since", help="draw only lines added or changed since this commit")
    p_draw.add_argument("files", nargs="+")
    p_run = sub.add_parser("run")
    p_run.add_argument("--build", required=True)
    p_run.add_argument("--timeout", type=int, default=900)
    p_run.add_argument("--jobs", type=int, default=1, help="checks run side by side")
    p_run.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
