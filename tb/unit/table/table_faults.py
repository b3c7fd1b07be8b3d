#!/usr/bin/env python3
"""Plant known faults in copies of the point table; the unit test must catch each."""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.environ.get("TABLE_FAULTS_BUILD", os.path.join(ROOT, "build", "table", "faults"))
SOURCES = ("point_table.v", "table_fifo.v", "table_ram.v", "track_mult.v")

# name, case, original text, faulty text
FAULTS = [
    ("distance", "table_small", "gap_x > 6'sd3 ", "gap_x > 6'sd4 "),
    ("trip_boundary", "table_small", "trip_fail <= square_sum > ", "trip_fail <= square_sum >= "),
    ("buffers", "table_small", "{ENGINES{task_dir_r ? next_buf : prev_buf}}", "{ENGINES{prev_buf}}"),
    ("late_flag", "table_small", "if (result_status == ST_TIMEOUT)", "if (result_status == ST_TRIP)"),
    ("saturation", "table_small", "surv_count == 2'd0 ? {2'd1, q_pos", "surv_count != 2'd2 ? {2'd1, q_pos"),
    ("cell_index", "table_small", "{4'd0, q_pos[30:25]}", "{4'd0, q_pos[29:24]}"),
    ("abort", "table_small", "abort_next = batch_abort || (state == S_DECIDE && cut_seen);",
     "abort_next = state == S_DECIDE && cut_seen;"),
    ("abort_copy", "table_small", "abort_copies[copy] <= abort_next;",
     "abort_copies[copy] <= copy == 0 ? batch_abort : abort_next;"),
    ("record_order", "table_small", "slot_y, slot_x,", "slot_x, slot_y,"),
    ("budget", "table_full", "(scan_done || free_count > {3'b000, offers_in_flight});",
     "(scan_done || free_count > {3'b000, offers_in_flight}) && !s1_valid;"),
    ("start_position", "table_small", "task_x_r    <= slot_x;", "task_x_r    <= slot_x + 1'b1;"),
    ("record_address", "table_small", "rec_addr <= {rec_half, record_count[8:0]};",
     "rec_addr <= {~rec_half, record_count[8:0]};"),
    ("backward_first", "table_small",
     "end else if (!task_full && bq_count != 5'd0)\n                        state <= S_BWD_WAIT;\n"
     "                    else if (!task_full && !forward_done && !in_flight[4])\n"
     "                        state <= S_FWD_WAIT;",
     "end else if (!task_full && !forward_done && !in_flight[4])\n                        state <= S_FWD_WAIT;\n"
     "                    else if (!task_full && bq_count != 5'd0)\n"
     "                        state <= S_BWD_WAIT;"),
    ("idle_task", "table_small", "end else if (task_full && task_valid == {ENGINES{1'b0}})",
     "end else if ((task_full || !busy) && task_valid == {ENGINES{1'b0}})"),
    ("dispatch_limit", "table_small", "!forward_done && !in_flight[4]", "!forward_done && in_flight < 5'd3"),
    ("busy_early", "table_small", "record_count <= 10'd0;\n                        live_count",
     "record_count <= 10'd0;\n                        busy <= 1'b0;\n                        live_count"),
    ("reset_value", "table_small", "            rec_we        <= 1'b0;\n            mode ", "            mode "),
    ("stall", "table_small", "forward_done <= 1'b1;", "forward_done <= 1'b0;"),
    ("abort_task", "table_small",
     "                task_valid   <= {ENGINES{1'b0}};\n                task_full    <= 1'b0;\n                res_ready",
     "                res_ready"),
    ("residual_backward", "table_small", "residual_we    = !r_dir && (r_status", "residual_we    = (r_status"),
    ("residual_clear", "table_small", "                residual_we  = sweep_valid2;", "                residual_we  = 1'b0;"),
    ("residual_timeout", "table_small", "result_status != ST_TIMEOUT && result_status != ST_FREE",
     "result_status != ST_FREE"),
]

# Each mutation of a passing log must make the checker fail.
def mutations(lines):
    def first(kind, test=lambda words: True):
        for index, line in enumerate(lines):
            words = line.split()
            if words and words[0] == kind and test(words):
                return index
        raise LookupError(kind)

    def forward(words):
        return words[3] == "0"

    def backward(words):
        return words[3] == "1"

    def swap_forward(out):
        a = first("T", forward)
        b = next(i for i in range(a + 1, len(out)) if out[i].startswith("T") and forward(out[i].split()))
        out[a], out[b] = out[b], out[a]

    def early_backward(out):
        index = first("T", backward)
        line = out.pop(index)
        out.insert(first("B") + 1, line)

    def task_after_abort(out):
        index = first("A")
        words = out[first("T", forward)].split()
        words[1] = str(int(out[index].split()[1]) + 5)
        out.insert(index + 1, " ".join(words))

    def free_slot_task(out):
        index = first("T", forward)
        words = out[index].split()
        words[4] = "383"
        out[index] = " ".join(words)

    def done_after_abort(out):
        index = first("X")
        out.insert(index + 1, "D 1 0 0 0")

    def record_address(out):
        index = first("W")
        words = out[index].split()
        words[2] = str(int(words[2]) ^ 512)
        out[index] = " ".join(words)

    def record_bit(out):
        index = first("W")
        words = out[index].split()
        words[3] = f"{int(words[3], 16) ^ (1 << 40):024x}"
        out[index] = " ".join(words)

    def residual_bit(out):
        index = first("W", lambda words: int(words[3], 16) >> 75 != 0)
        words = out[index].split()
        words[3] = f"{int(words[3], 16) ^ (1 << 79):024x}"
        out[index] = " ".join(words)

    def done_missing(out):
        out.pop(first("D"))

    def error_line(out):
        out.insert(3, "E 10 planted")

    def unparsed(out):
        out.insert(3, "Q 10 planted")

    def no_end(out):
        out.pop()

    def mode_mismatch(out):
        index = first("B")
        words = out[index].split()
        words[3] = "0" if words[3] != "0" else "1"
        out[index] = " ".join(words)

    def no_engine_abort(out):
        start = first("X")
        for index in range(start, len(out)):
            if out[index].startswith("A "):
                out.pop(index)
                return

    def late_result(out):
        # drop every result of one live slot so it looks unfinished
        index = first("R", lambda words: words[3] == "1")
        slot = out[index].split()[4]
        out[:] = [l for l in out if not (l.startswith("R") and l.split()[4] == slot)]

    return [("swap_forward", swap_forward), ("early_backward", early_backward),
            ("task_after_abort", task_after_abort), ("free_slot_task", free_slot_task),
            ("done_after_abort", done_after_abort), ("record_address", record_address),
            ("record_bit", record_bit), ("residual_bit", residual_bit), ("done_missing", done_missing),
            ("error_line", error_line), ("unparsed", unparsed), ("no_end", no_end),
            ("mode_mismatch", mode_mismatch), ("no_engine_abort", no_engine_abort),
            ("late_result", late_result)]


def check_mutations(good_log, case):
    failed = 0
    checker = os.path.join(ROOT, "tb", "unit", "table", "table_check.py")
    lines = open(good_log).read().splitlines()
    folder = os.path.join(BUILD, "logs")
    os.makedirs(folder, exist_ok=True)
    for name, mutate in mutations(lines):
        out = list(lines)
        try:
            mutate(out)
        except (LookupError, StopIteration):
            print(f"FAIL log {name}: nothing to mutate")
            failed += 1
            continue
        path = os.path.join(folder, name + ".log")
        with open(path, "w") as handle:
            handle.write("\n".join(out) + "\n")
        run = subprocess.run([sys.executable, checker, "check", case, folder, path],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        reason = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
        if run.returncode == 0:
            print(f"FAIL log {name}: not caught")
            failed += 1
        else:
            print(f"caught log {name}: {reason[len('FAIL ') + len(path) + 2:][:110]}")
    # a model harness that seeds nothing, and one that crashes
    for name, body in (("model_disagrees", "import sys\nfor line in sys.stdin:\n"
                                           "    if line.startswith('BATCH'): print('SEEDED 0')\n"),
                       ("model_crashes", "import sys\nsys.exit(3)\n")):
        fake = os.path.join(folder, name + ".py")
        with open(fake, "w") as handle:
            handle.write("#!" + sys.executable + "\n" + body)
        os.chmod(fake, 0o755)
        run = subprocess.run([sys.executable, checker, "check", case, folder, good_log, "--model", fake],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode == 0:
            print(f"FAIL log {name}: not caught")
            failed += 1
        else:
            print(f"caught log {name}: {run.stdout.strip().splitlines()[-1][-90:]}")
    missing = subprocess.run([sys.executable, checker, "check", case, folder,
                              os.path.join(folder, "absent.log")],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if missing.returncode == 0:
        print("FAIL log absent: not caught")
        failed += 1
    else:
        print("caught log absent")
    return failed


def main():
    failed = 0
    good = os.path.join(ROOT, "build", "table", "unit", "table_small", "icarus", "table.log")
    if not os.path.exists(good):
        print(f"FAIL: {good} missing, run run.sh first")
        sys.exit(1)
    print("== planted log faults", flush=True)
    failed += check_mutations(good, os.path.join(ROOT, "tests", "cases", "table_small.txt"))
    for name, case, original, faulty in FAULTS:
        folder = os.path.join(BUILD, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for source in SOURCES:
            shutil.copy(os.path.join(ROOT, "rtl", "track", source), folder)
        path = os.path.join(folder, "point_table.v")
        text = open(path).read()
        original, faulty = original.replace("\\n", "\n"), faulty.replace("\\n", "\n")
        if text.count(original) != 1:
            print(f"FAIL {name}: fault text found {text.count(original)} times")
            failed += 1
            continue
        open(path, "w").write(text.replace(original, faulty))
        print(f"== fault {name} on {case}", flush=True)
        env = dict(os.environ, TABLE_RTL=folder, TABLE_SIMS="icarus",
                   TABLE_BUILD=os.path.join(folder, "unit"),
                   TABLE_CASES=os.path.join(ROOT, "tests", "cases", case + ".txt"))
        run = subprocess.run([os.path.join(ROOT, "tb", "unit", "table", "run.sh")], env=env,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "run.log"), "w") as handle:
            handle.write(run.stdout)
        reasons = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if run.returncode == 0:
            print(f"FAIL {name}: not caught")
            failed += 1
        elif any(line in ("FAIL: lint", "FAIL: icarus build") for line in reasons):
            print(f"FAIL {name}: the fault breaks the build, so it tests nothing")
            failed += 1
        else:
            print(f"caught: {reasons[0][:150] if reasons else 'no reason given'}")
    print("point table faults: " + ("all caught" if not failed else f"{failed} FAILED"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
