# Worst-case rate run

```
make signoff-worst-rate
```

The target runs `bash flow/signoff/full_length.sh tb/signoff/cases/worst_rate --worst-case`.

## Commit 90b4d10

The run used a clean export of commit `90b4d10` with Verilator 5.046. Its RTL and top-level testbench are those of `10bd803`, so the frame time is computed in real arithmetic. Both cameras send four frames of 1280x800 at 810 x 1646 clocks, 16,665.8 us a frame for camera A (12.5 ns) and 16,612.4 us for camera B (12.46 ns), and camera B starts 1.94 ms after camera A. Every register keeps its reset value except `TRACK`, which is `0x0020_0008` on both cameras (`ITER_MAX` 8, `STOP_EPS` 0, `RT_THRESH` 1 pixel).

A level ends after a pass when `dx*dx + dy*dy < STOP_EPS*STOP_EPS`. With `STOP_EPS` 0 no update can meet that, so every level that does not fail runs all eight passes. The register was used rather than a scene, because it defeats the rule on every level track by construction, while a scene could only make early stops unlikely. The scene has the moderate shake of the `full_length` case (0.8 px and 0.05 degrees a frame) with seeds 41 and 42, so no level fails. The model confirms this before the simulation starts:

```
vectors: camera 0 batch of frame 1: 384 points, 2304 level tracks, 2304 with 8 iteration passes, 18432 iteration passes
vectors: camera 0 batch of frame 2: 384 points, 2304 level tracks, 2304 with 8 iteration passes, 18432 iteration passes
vectors: camera 1 batch of frame 1: 384 points, 2304 level tracks, 2304 with 8 iteration passes, 18432 iteration passes
vectors: camera 1 batch of frame 2: 384 points, 2304 level tracks, 2304 with 8 iteration passes, 18432 iteration passes
```

The batches of frame 3 give the same line. Every point therefore runs eight passes on each of three levels, forward and back. The compared blocks of frames 1 and 2 hold 384 records with status 0 on each camera, so every point also passes its round trip.

## Results

The run passes. Both video ports matched every expected token, every block holds 384 records with 384 live points and no flag, and no batch is late or cut:

```
video 0: all 4119074 expected tokens matched at 66579256.2 ns
video 1: all 4119074 expected tokens matched at 68306399.1 ns
PASS tb_top: 4 and 4 frames, 4112640 and 4112640 words, 3 writes, 3 reads, 0 resets
- Verilator: $finish at 102ms; walltime 874.494 s; speed 117.165 us/s
rates: 8 batches and 6 frame periods measured in 892 s of simulation
full_length: PASS worst_rate
```

The window runs from the start of the batch to line 790 of the next frame at the pins, and the margin is what is left of it when the batch ends.

| Camera | Batch | Mode | Records | Live | Time | Window | Share of window | Margin | Share of 14.0 ms | Flags |
|---|---|---|---|---|---|---|---|---|---|---|
| A | frame 0 | seed | 384 | 384 | 23.0 us | 16,440.2 us | 0.1% | 16,417.2 us | - | - |
| B | frame 0 | seed | 384 | 384 | 23.5 us | 16,387.6 us | 0.1% | 16,364.1 us | - | - |
| A | frame 1 | track | 384 | 384 | 14,134.1 us | 16,440.2 us | 86.0% | 2,306.1 us | 101.0% | - |
| B | frame 1 | track | 384 | 384 | 14,139.6 us | 16,387.5 us | 86.3% | 2,247.9 us | 101.0% | - |
| A | frame 2 | track | 384 | 384 | 14,128.6 us | 16,440.2 us | 85.9% | 2,311.6 us | 100.9% | - |
| B | frame 2 | track | 384 | 384 | 14,134.7 us | 16,387.5 us | 86.3% | 2,252.8 us | 101.0% | - |
| A | frame 3 | track | 384 | 384 | 14,125.8 us | no next frame | - | - | 100.9% | - |
| B | frame 3 | track | 384 | 384 | 14,126.5 us | no next frame | - | - | 100.9% | - |

A tracking batch takes 14.13 ms, which is 1,272,000 `clk_trk` cycles, or 2,208 cycles per level track on each of the four engines. That is 38 cycles (1.8%) above the 2,170 cycles of `doc/budgets.rst`, so the batch takes 101% of the 14.0 ms estimate and leaves 2.25 to 2.31 ms before the cut. Camera B has the shorter window because its frames are shorter.

The SRAM load during a batch counts the patch reads and the pyramid writes of the next frame between `batch_start` and `batch_done`:

| Camera | Batch | Patch reads | Pyramid writes | Load | Share of 105 M usable |
|---|---|---|---|---|---|
| A | frame 1 | 749,874 | 379,814 | 79.9 M words/s | 76.1% |
| B | frame 1 | 752,910 | 381,306 | 80.2 M words/s | 76.4% |
| A | frame 2 | 750,768 | 379,742 | 80.0 M words/s | 76.2% |
| B | frame 2 | 753,372 | 381,109 | 80.3 M words/s | 76.4% |

| Camera | Frame period | Reads | Writes | Words/s | Share of 105 M usable |
|---|---|---|---|---|---|
| A | 1 | 0 | 448,600 | 26.9 M | 25.6% |
| B | 1 | 0 | 448,600 | 27.0 M | 25.7% |
| A | 2 | 9,700 | 448,600 | 27.5 M | 26.2% |
| B | 2 | 9,546 | 448,600 | 27.6 M | 26.3% |
| A | 3 | 749,791 | 448,600 | 71.9 M | 68.5% |
| B | 3 | 753,012 | 448,600 | 72.3 M | 68.9% |

A batch reads 750,000 to 753,000 words, the same as with the stop rule on, because a level track fetches its two patches once whatever the number of passes. That is below the 788,000 words of the budget, which counts 342 words for every level track. The load during a worst-case batch is 80 M words/s, below the 87.7 M that the budget derives for a 12.96 ms batch, because the batch is longer and reads less.

Against the `full_length` case on the same commit (`runs/signoff-full-length.md`):

| Figure | `full_length` | `worst_rate` |
|---|---|---|
| iteration passes per level track (model) | 1.37 to 1.54 | 8.00 |
| tracking batch | 9.89 to 9.92 ms | 14.13 to 14.14 ms |
| share of the window to the cut | 60.2 to 60.4% | 85.9 to 86.3% |
| margin at the cut | 6.48 to 6.54 ms | 2.25 to 2.31 ms |
| SRAM load during the batch | 102.5 to 102.8 M words/s (97.9% at most) | 79.9 to 80.3 M words/s (76.4% at most) |
| simulation | 909 s | 892 s |

## First run

The first run, on `67f6107`, had the same RTL, testbench and figures and failed in the judge. The rate monitor prints a line at every `FV` rising edge while a batch runs, and a batch starts 185 us before the next frame, so every tracking batch was reported as still running:

```
rates: FAIL camera 0 batch of frame 1 was still running after 185.7 us
```

`90b4d10` prints these lines as information. A batch that never ends still fails, because every batch that the model computes must finish in the simulation.

## Not checked

* The RTL's own pass count. The model runs eight passes on every level track and the records match it word for word, but a converged point reaches the same position whether it stops or not. The evidence that the RTL runs the passes is the batch time, 14.13 ms here against 9.9 ms with the stop rule on, and its 2,208 cycles per level track against the 2,170 derived for eight passes.
* How the 38 cycles per level track above the budget split between fetch waits and engines left idle at the end of a batch. The monitor does not measure either.
* The block of frame 3, which would follow a fifth frame and is not compared. Its batch time is in the table.
* The SRAM load over windows shorter than a batch. Writes follow the active lines of the next frame, so the load inside a batch is not even.
* The cut time at the pins is computed from the sensor timeline, within a microsecond of the capture's own cut. The late and cut flags of the RTL are checked exactly.
* One scene only, without clock loss, reset or register change at full size, and the RTL only, not the netlist.
