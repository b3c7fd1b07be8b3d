# Full-length rate run

```
make signoff-full-length
```

The target runs `bash flow/signoff/full_length.sh`, which takes `tb/signoff/cases/full_length` when no case is given.

## Commit 90b4d10

The run used a clean export of commit `90b4d10` with Verilator 5.046. Its RTL and top-level testbench are those of `10bd803`, which computes the frame time in real arithmetic (`34b7f09`) and stages one SRAM read request in a register (`291c7fc`). The rate monitor now also counts the pyramid writes during a batch and prints the start of the batch, and `flow/signoff/rates.py` judges each batch against its own cut. The case is unchanged.

The run passes on the committed testbench:

```
video 0: all 4119074 expected tokens matched at 66579256.2 ns
video 1: all 4119074 expected tokens matched at 68306399.1 ns
PASS tb_top: 4 and 4 frames, 4112640 and 4112640 words, 0 writes, 2 reads, 0 resets
- Verilator: $finish at 102ms; walltime 890.358 s; speed 115.120 us/s
rates: 8 batches and 6 frame periods measured in 909 s of simulation
full_length: PASS full_length
```

The model runs 1.37 to 1.54 iteration passes per level track in these batches. The window runs from the start of the batch to line 790 of the next frame at the pins.

| Camera | Batch | Mode | Records | Live | Time | Share of window | Margin | Patch reads | Pyramid writes | Load during the batch | Flags |
|---|---|---|---|---|---|---|---|---|---|---|---|
| A | frame 0 | seed | 384 | 384 | 23.5 us | 0.1% | 16,416.7 us | 0 | 0 | - | - |
| B | frame 0 | seed | 384 | 384 | 23.2 us | 0.1% | 16,364.4 us | 0 | 0 | - | - |
| A | frame 1 | track | 384 | 384 | 9,915.2 us | 60.3% | 6,525.0 us | 750,924 | 264,994 | 102.5 M words/s (97.6%) | - |
| B | frame 1 | track | 384 | 384 | 9,904.3 us | 60.4% | 6,483.2 us | 751,320 | 265,421 | 102.7 M words/s (97.8%) | - |
| A | frame 2 | track | 384 | 384 | 9,896.9 us | 60.2% | 6,543.2 us | 750,348 | 264,353 | 102.5 M words/s (97.6%) | - |
| B | frame 2 | track | 384 | 384 | 9,889.5 us | 60.3% | 6,498.0 us | 751,194 | 265,079 | 102.8 M words/s (97.9%) | - |
| A | frame 3 | track | 384 | 384 | 9,917.4 us | - | - | 751,026 | 0 | 75.7 M words/s | - |
| B | frame 3 | track | 384 | 384 | 9,878.5 us | - | - | 751,224 | 0 | 76.0 M words/s | - |

| Camera | Frame period | Reads | Writes | Words/s | Share of 105 M usable |
|---|---|---|---|---|---|
| A | 1 | 0 | 448,600 | 26.9 M | 25.6% |
| B | 1 | 0 | 448,600 | 27.0 M | 25.7% |
| A | 2 | 13,811 | 448,600 | 27.7 M | 26.4% |
| B | 2 | 13,945 | 448,600 | 27.8 M | 26.5% |
| A | 3 | 750,869 | 448,600 | 72.0 M | 68.6% |
| B | 3 | 751,354 | 448,600 | 72.2 M | 68.8% |

Every batch takes 0.1 us longer than in the run of `f9a6e70` below, and the patch reads and the traffic of every frame period are the same. The drain after the last frame now completes on the committed testbench, so the batches of frame 3 are in the table.

The load during a batch is now measured rather than estimated. It is 102.5 to 102.8 M words/s, 97.9% of the usable figure at most. Such a batch is paced by the fetch rather than the engines (9.9 ms is 1,549 cycles per level track on each engine, against about 600 cycles for the prologue and 1.45 passes), so its load shows what the fetch path can draw, not what the tracking needs. The script therefore holds only the frame period to the 105 M words/s bar in this case, and the worst-case run (`runs/signoff-worst-rate.md`) holds its batches to it, at 80 M words/s.

The first run of this version, on `67f6107`, gave the same figures and failed in the judge, which counted the batch that runs at the next `FV` rising edge as unfinished. `90b4d10` fixed the judge.

## Commit f9a6e70

The run used a clean export of commit `f9a6e70` with Verilator 5.046. Both cameras send four frames of 1280x800 at 810 x 1646 clocks, 16,665.8 us a frame for camera A (12.5 ns) and 16,612.4 us for camera B (12.46 ns). The model filled 384 slots per camera and expects 1,152 records per camera in four blocks.

The tracker now meets the rates. Every batch holds 384 records with 384 live points, none is late or cut, and a tracking batch takes 9.9 ms of the 16.67 ms frame period. Both video ports matched all 4,119,074 expected tokens. The script still fails, because the testbench aborts after the last frame:

```
video 0: all 4119074 expected tokens matched at 66579256.2 ns
video 1: all 4119074 expected tokens matched at 68306399.1 ns
tb: both sensors finished at 68449682.8 ns
%Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?
full_length: FAIL the case failed, see .../full_length-verilator.log
```

| Camera | Batch | Mode | Records | Live | Time | Share of the frame | Patch reads | Flags |
|---|---|---|---|---|---|---|---|---|
| A | frame 0 | seed | 384 | 384 | 23.5 us | 0.1% | 0 | - |
| B | frame 0 | seed | 384 | 384 | 23.2 us | 0.1% | 0 | - |
| A | frame 1 | track | 384 | 384 | 9,915.1 us | 59.5% | 750,924 | - |
| B | frame 1 | track | 384 | 384 | 9,904.2 us | 59.6% | 751,320 | - |
| A | frame 2 | track | 384 | 384 | 9,896.8 us | 59.4% | 750,348 | - |
| B | frame 2 | track | 384 | 384 | 9,889.4 us | 59.5% | 751,194 | - |

| Camera | Frame period | Reads | Writes | Words/s | Share of 105 M usable |
|---|---|---|---|---|---|
| A | 1 | 0 | 448,600 | 26.9 M | 25.6% |
| B | 1 | 0 | 448,600 | 27.0 M | 25.7% |
| A | 2 | 13,811 | 448,600 | 27.7 M | 26.4% |
| B | 2 | 13,945 | 448,600 | 27.8 M | 26.5% |
| A | 3 | 750,871 | 448,600 | 72.0 M | 68.6% |
| B | 3 | 751,354 | 448,600 | 72.2 M | 68.8% |

A tracking batch starts 185 us before the next frame and ends 9.9 ms later, well inside the 16.46 ms window to line 790 and below the worst case of about 14.0 ms in `doc/budgets.rst`, because most points stop before eight iterations. The pyramid writes are exactly the 448,600 words a frame of the budget. The patch reads are 751,000 a batch against the budgeted 788,000, so the frame period carries 72.2 M words/s against the budgeted 74.2 M. During a batch the reads run at 75.8 M words/s, and with the pyramid writes the bank then carries about 103 M words/s, 98% of the usable figure, which is more than the 87.7 M words/s that the budget derives for a 12.96 ms batch. The bar counts the average over a frame period and is met, but the shorter batch moves the peak close to the usable bandwidth.

## Cause of the abort

`tb/top/tb_top.v` computes the frame time as

```
frame_ns = (height + vblank) * (width + hblank) * (period0_ps > period1_ps ? period0_ps : period1_ps) / 1000.0;
```

with `integer` operands. At full size the product 810 x 1646 x 12500 = 16,665,750,000 overflows 32 bits before the division, so `frame_ns` is -514,119.2 ns under both Verilator and Icarus, checked with a four-line test. The drain wait `#(2.0 * frame_ns)` after the last frame is then negative, and Verilator stops. Every case in `tests/cases` is small enough that the product stays below 2^31. Starting the product with `1.0 *` gives 16,665,750.0 ns in both simulators.

## Run with the frame time fixed

The same export was run again with only that line of `tb/top/tb_top.v` changed to begin with `1.0 *`, a change that is not committed here. The script then passes:

```
PASS tb_top: 4 and 4 frames, 4112640 and 4112640 words, 0 writes, 2 reads, 0 resets
- Verilator: $finish at 102ms; walltime 784.099 s; speed 130.198 us/s
full_length: 8 batches and 6 frame periods measured in 797 s of simulation
full_length: PASS
```

Every figure of the first run is repeated exactly. The drain also runs the batch of frame 3, whose block would follow a fifth frame and is not compared: 9,917.3 us for camera A and 9,878.4 us for camera B, 59.5% of the frame, 384 records and 384 live points each.

## Earlier run

At commit `1a287c8` the first tracking batch of each camera was still running when its block was due, and the forwarder sent a block without a batch (flags `0002`) after frame 2. The run then reached 50 ms in 307 s.

| Figure | `1a287c8` | `f9a6e70` | `90b4d10` |
|---|---|---|---|
| tracking batches finished | 0 | 4 (2 per camera) | 6 (3 per camera) |
| batch time | not finished at 49.85 ms | 9.89 to 9.92 ms, 59.5% of the frame | 9.88 to 9.92 ms, 60.2 to 60.4% of the window to the cut |
| SRAM load in a tracked frame period | - | 72.2 M words/s, 68.8% of usable | 72.2 M words/s, 68.8% of usable |
| SRAM load during a batch | - | about 103 M words/s, estimated | 102.8 M words/s, 97.9% of usable |
| tokens matched per port | to frame 2 | 4,119,074 of 4,119,074 | 4,119,074 of 4,119,074 |
| simulation | 307 s to 50 ms | 522 s to 68.45 ms, then the abort (797 s to 102 ms with the fix) | 909 s to 102 ms |

## Not checked

At `f9a6e70` the script passed only with the uncommitted testbench fix. The run of `90b4d10` passes on the committed testbench. Both runs show one scene and no clock loss, reset or register change at full size, on the RTL only and not on the netlist. The block of frame 3 is not compared, and the load inside a batch is averaged over the batch.
