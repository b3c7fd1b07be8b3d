# First frame after a clock return, swept across the release

## Cause

The buffer manager of 64838e5 lowered `pclk_reset_request` and `sram_flush` as it entered `AB_HOLD` and then dropped every event for 16 `clk_trk` cycles. A frame whose `FV` rose in that window was forwarded and written, but the manager never opened it, and its frame numbers and buffers stayed one off until a system reset. 355cbd7 releases both requests as the manager enters `AB_RUN`. No top-level case could see either behaviour, because the model rejected every scenario with a frame within 2 us of the modelled return detection.

## Fix

The model now derives a release window from the RTL's return path, 1,044 `clk_trk` cycles plus one sensor period to 1,045 cycles plus six periods after the clock returns, widened by 50 ns on each side (`doc/scenarios.rst`), and accepts either outcome for a frame that rises inside it. It lists such frames in `release.txt`. A case with a frame of unknown outcome runs twice, and the testbench records in the first run whether each was forwarded. The testbench also compares the pyramid of every complete frame in SRAM with the model (`pyramidN.txt`), so that a frame written into the wrong buffer, or a word never written, fails even where no record reads it. Three cases, `release_sweep_1` to `release_sweep_3`, sweep the first rise after six returns per camera and case from 11,380 to 11,805 ns after the return in steps of 25 ns.

## Results

Outcome of each rise on the repaired RTL (355cbd7), from the three cases, and on the RTL of 64838e5. The second column gives the rise as the sensor model launches `FV`, on its first edge after the scenario's time. The repaired RTL was run twice, with the testbench built without and with `--x-initial-edge` (see below), which puts the clocks at other phases when each return comes.

| Rise after the return (ns) | Camera A launch (ns) | 355cbd7, A | 355cbd7, B | 355cbd7 with `--x-initial-edge`, A | with `--x-initial-edge`, B | 64838e5, A | 64838e5, B |
|---|---|---|---|---|---|---|---|
| 11,380, 11,405 | 11,387.5, 11,412.5 | lost | lost | lost | lost | lost | lost |
| 11,430, 11,455 | 11,437.5, 11,462.5 | lost | lost | lost | lost | lost | forwarded, fail |
| 11,480 to 11,555 | 11,487.5 to 11,562.5 | lost | lost | lost | lost | forwarded, fail | forwarded, not reached |
| 11,580, 11,605 | 11,587.5, 11,612.5 | lost | lost | lost | lost | forwarded | forwarded |
| 11,630 | 11,637.5 | lost | forwarded | lost | lost | forwarded | forwarded |
| 11,655 | 11,662.5 | lost | forwarded | forwarded | forwarded | forwarded | forwarded |
| 11,680 to 11,805 | 11,687.5 to 11,812.5 | forwarded | forwarded | forwarded | forwarded | forwarded | forwarded |

Every run on 355cbd7 passed, with each frame compared on its own outcome. Lost means that the frame was not forwarded and the next one carried the resumed header.

The 64838e5 columns come from one loss per run, both cameras at the same rise, 7 frames, a testbench built without `--x-initial-edge` and a copy of the model whose window started at 11,300 ns so that any outcome was accepted. Each failing run stopped at its first failure, the pyramid check of the frame after the return, so camera B's result at 11,480 to 11,555 ns was not reached:

```
tb: camera B frame 3 rose 11438.3 ns after its clock returned and was forwarded
FAIL pyramid B: frame 3 (sensor frame 3) in buffer 0, level 0 row 0 word 0 at 000000 holds f40f37f41, expected f3af36f44, 648825.6 ns
tb: camera A frame 3 rose 11487.5 ns after its clock returned and was forwarded
FAIL pyramid A: frame 3 (sensor frame 3) in buffer 0, level 0 row 0 word 0 at 000000 holds f38f3df40, expected f3cf3df3f, 640680.0 ns
```

Buffer 0 holds the frame after, because the manager never opened frame 3 and gave its successor frame 3's number and buffer.

The committed cases fail on 64838e5 too, each at the first rise that it forwards although the window says the frame must be lost, since that RTL released about 190 ns earlier:

| Case | 64838e5 | 355cbd7 |
|---|---|---|
| `release_sweep_1` | fail, camera B frame 3 (11,530 ns) forwarded, first run | pass |
| `release_sweep_2` | fail, camera A frame 3 (11,530 ns) forwarded, first run | pass |
| `release_sweep_3` | fail, camera B frame 9 (11,430 ns) forwarded, first run | pass |

```
FAIL video 1: expected 0f41, got 0f44 at frame 3, active line 0, word 0, 485753.4 ns
```

On the repaired RTL the change from lost to forwarded was seen at four places, between launches at 11,612.7 and 11,687.5 ns, all inside the derived interval of 11,612.5 to 11,686.1 ns before the margin.

The pyramid check first failed `clock_late_start` on camera B's frame 0, whose first word was never written. Verilator started the system reset low at time zero, so its assertion gave no event and camera B's sensor side, whose clock was stopped, stayed out of reset with the write FIFO's `wr_bin_plus` at 0 instead of 1. The first push then wrote the FIFO's word 0 without moving the pointer, and the second push wrote over it. The testbench is now built with `--x-initial-edge`, and the case passes. The device holds its flops in reset while the reset is low, so this was a fault of the simulation only.

## Not checked

The window was derived by reading the RTL. Its edges were not reached by a change of outcome, so the margin of 50 ns is not measured. Each camera's rises land at nearly the same phase of its own clock. The netlist, coverage and rate runs were not repeated with the pyramid check and `--x-initial-edge`, and no synthesis or place and route was run.
