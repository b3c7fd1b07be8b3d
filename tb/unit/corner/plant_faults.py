#!/usr/bin/env python3
"""Corner detector planted faults"""

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SOURCES = ("corner_detector.v", "corner_roi.v", "corner_line_buffer.v")

# name, file, original text, faulty text
FAULTS = [
    ("right neighbour strict", "corner_detector.v",
     "wire h_cmp = r_left >= response_s15;", "wire h_cmp = r_left > response_s15;"),
    ("cell tie keeps the later candidate", "corner_detector.v",
     "score_s17 > best_in[35:10]", "score_s17 >= best_in[35:10]"),
    ("right region bound one column wide", "corner_roi.v",
     "(right > width_limit) ? width_limit : right) + 12'd3",
     "(right > width_limit) ? width_limit : right) + 12'd4"),
    ("top border at row 2", "corner_roi.v",
     "((top < 12'd3) ? 12'd3 : top) + 12'd2", "((top < 12'd2) ? 12'd2 : top) + 12'd2"),
    ("second rank never written", "corner_detector.v",
     "cand_we <= slot0_valid;", "cand_we <= slot0_valid && !phase;"),
    ("no done pulse", "corner_detector.v",
     "cand_done <= done_pending && end_seen;", "cand_done <= 1'b0;"),
    ("done before frame end", "corner_detector.v",
     "cand_done <= done_pending && end_seen;", "cand_done <= done_pending;"),
    ("high bank selected by bit 9", "corner_line_buffer.v",
     "high_sel <= rd_addr[10];", "high_sel <= rd_addr[9];"),
    ("trace term shifted by 3", "corner_detector.v",
     "trace_term_s14 <= trace_sq_s13[29:4];", "trace_term_s14 <= trace_sq_s13[28:3];"),
    ("other table half", "corner_detector.v",
     "cand_addr <= {tag_half, slot0[31:22], phase};", "cand_addr <= {~tag_half, slot0[31:22], phase};"),
    ("rank 0 written twice", "corner_detector.v",
     "cand_addr <= {tag_half, slot0[31:22], phase};", "cand_addr <= {tag_half, slot0[31:22], 1'b0};"),
    ("cell index one too high", "corner_detector.v",
     "cand_addr <= {tag_half, slot0[31:22], phase};", "cand_addr <= {tag_half, slot0[31:22] + 10'd1, phase};"),
    ("second queue slot dropped", "corner_detector.v",
     "                        slot1       <= pushed;\n                        slot1_valid <= 1'b1;",
     "                        slot1       <= pushed;"),
]


def main():
    build = os.environ.get("CORNER_BUILD", os.path.join(ROOT, "build", "corner")) + "/faults"
    chosen = {int(arg) for arg in sys.argv[1:]}
    missed = 0
    for index, (name, target, original, faulty) in enumerate(FAULTS):
        if chosen and index not in chosen:
            continue

        # copy the sources with one fault planted
        folder = os.path.join(build, f"fault{index}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "rtl"))
        for source in SOURCES:
            with open(os.path.join(ROOT, "rtl", "video", source)) as handle:
                text = handle.read()
            if source == target:
                if text.count(original) != 1:
                    sys.exit(f"plant_faults: the line of fault {index} ({name}) is gone")
                text = text.replace(original, faulty)
            with open(os.path.join(folder, "rtl", source), "w") as handle:
                handle.write(text)

        # run the unit test on the copy, which must fail
        environment = dict(os.environ, CORNER_RTL=os.path.join(folder, "rtl"),
                           CORNER_BUILD=os.path.join(folder, "build"))
        result = subprocess.run(["bash", os.path.join(HERE, "run.sh")], env=environment,
                                capture_output=True, text=True)
        failed = [line.split()[1] + " " + line.split()[2] for line in result.stdout.splitlines()
                  if line.startswith("corner: ") and line.rstrip().endswith(".log") and "FAILED" in line]
        if result.returncode != 0:
            print(f"plant_faults: fault {index} ({name}) caught by {', '.join(failed) or 'the build'}")
        else:
            print(f"plant_faults: fault {index} ({name}) NOT caught")
            missed += 1

    if missed:
        sys.exit(f"plant_faults: {missed} faults not caught")
    print("plant_faults: every fault caught")


if __name__ == "__main__":
    main()
