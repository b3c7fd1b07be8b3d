# Top-level bring-up

The first top-level runs put every block together for the first time, with `tb/top/run_case.sh verilator basic` and then every case in `tests/cases`. Each failure below was traced with temporary monitors on the channel's task, result, fetch and solver handshakes, and on the SRAM pins.

## Runs that decided something

**Tracking batch late in every frame.** Channel A's first tracking batch (frame 1) ran until the cut at line 92 of frame 2, and the block carried the late flag where the model expected none. Every point failed its first level with *low eigenvalue*, and two engines never returned a result.

    FAIL video 0: expected 0000, got 0002 at frame 2, embedded line 0, word 3, 2236618.8 ns

Two causes were found. The SRAM model returned zero for every read under Verilator, because its data register started at high impedance, which Verilator turned into a tristate net that it could not resolve. The model now splits the data bus into directions. The engines hung because the fetch unit pulses `pw_done` one cycle after the last patch write, when the shared `pw_ctx` and `pw_kind` may already belong to another engine's patch. The engine now keeps the tag of its own last write.

**Forward tracks off by a pixel.** After those fixes the batch finished, but slot 0 tracked to (29.875, 18.03) where the model gave (31.69, 18.0). Dumping SRAM showed both pyramid buffers equal to the model word for word (5,448 words each), so the fault was in the patches. The patch pixels seen by engine 0 were the SRAM model's junk pattern: the model drove read data one cycle earlier than the controller captures it, because the testbench had no board delays. The SRAM model now gives its read window at the FPGA pins, 19.0 to 22.4 ns after the command edge, which folds in the assumed output, trace and input delays of `doc/sram_timing.rst`. With that, `basic` passed on both channels over six frames.

**Cutoff case read wrong words.** With 40 lines of blanking the batch of frame `n` runs while frame `n+1` is written, so reads and writes alternate. A write issued on the cycle after a read drove `DQ` at the pins while the read data that the capture flop still needed was arriving. The controller now leaves one idle cycle between a read and a following write, as it already did between a write and a following read.

**Block not ready after a cut.** With `CUTOFF` at 92 of 96 lines, a cut left 8 us before the block was due, against the 33 us that replacement and record writing take, so the block went out empty and late. The specification now gives the rule in time, and the case uses `CUTOFF` 76.

| Case | Before | After |
|---|---|---|
| `basic` | late block after frame 2, 0 of 17 tracks matched | 6 + 6 frames, every word matched |
| all 17 cases | 16 failed (model binary path), then 1 failed | 17 passed |
| `cutoff_early` | no point reached the cut | 94 points timed out, replayed, every word matched |

## Not yet checked

The `frame_before_cutoff` case has not yet been seen to reach a cut by a falling `FV`. The Icarus four-state run covers two 64x64 frames only.
