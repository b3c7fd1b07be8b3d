# Line coverage

```
bash flow/signoff/coverage.sh
```

## Commit f9a6e70

The run used a clean export of commit `f9a6e70` with Verilator 5.046. Every one of the 18 cases in `tests/cases` passed, and the merged line coverage of `rtl/` is 97.3%, above the bar of 90%.

The first pass of the script still failed, for two reasons in the report step, not in the design:

```
file                                    lines      hit    cover
coverage: FAIL no RTL line was measured
```

The export sat under `build/`, which is a link to `/var/cache`, so the script resolved each RTL file through the link but not the checkout path, and no record of the coverage file matched an RTL file. With the checkout path resolved as well, three files failed with no data:

```
coverage: FAIL no coverage data for rtl/top/clock_gen.v, rtl/top/reset_ctrl.v, rtl/track/track_engine.v
```

These three files hold instances and continuous assignments only, and Verilator counts no line in them. The script now lists such a file as having no procedural lines, and still fails on a file with an `always` or `initial` block and no data. The bar and the per-file data are unchanged. The fixed script (`03fcc48`) was then run again from the start on the same export and passes with the figures below:

```
rtl/top/clock_gen.v                  no procedural lines
total                                    3272     3183    97.3%
coverage: 97.3% of the RTL lines, the bar is 90%
coverage: PASS
```

| Check | First pass | After the fix |
|---|---|---|
| cases passed | 18 of 18 | 18 of 18 |
| files measured | none (path mismatch) | 27, and 3 without procedural lines |
| RTL lines hit | - | 3,183 of 3,272, 97.3% |
| result | FAIL | PASS |

## Figures per file

| File | Lines | Hit | Cover |
|---|---|---|---|
| `rtl/host/reg_block.v` | 87 | 75 | 86.2% |
| `rtl/memory/buffer_manager.v` | 352 | 324 | 92.0% |
| `rtl/video/pyramid_builder.v` | 130 | 121 | 93.1% |
| `rtl/track/solver.v` | 202 | 192 | 95.0% |
| `rtl/video/corner_line_buffer.v` | 20 | 19 | 95.0% |
| `rtl/video/corner_detector.v` | 188 | 180 | 95.7% |
| `rtl/track/engine_core.v` | 226 | 217 | 96.0% |
| `rtl/video/forwarder.v` | 167 | 161 | 96.4% |
| `rtl/memory/patch_fetch.v` | 376 | 373 | 99.2% |
| `rtl/track/point_table.v` | 378 | 375 | 99.2% |
| `rtl/track/engine_pass.v` | 483 | 483 | 100.0% |
| `rtl/memory/sram_ctrl.v` | 116 | 116 | 100.0% |
| `rtl/video/video_reduce.v` | 145 | 145 | 100.0% |
| `rtl/host/qspi_slave.v` | 83 | 83 | 100.0% |
| `rtl/common/async_fifo.v` | 74 | 74 | 100.0% |
| `rtl/video/capture.v` | 59 | 59 | 100.0% |
| `rtl/video/corner_roi.v` | 50 | 50 | 100.0% |
| `rtl/video/video_packer.v` | 39 | 39 | 100.0% |
| `rtl/top/clock_monitor.v` | 23 | 23 | 100.0% |
| `rtl/channel.v` | 22 | 22 | 100.0% |
| `rtl/track/table_fifo.v` | 21 | 21 | 100.0% |
| `rtl/common/pulse_sync.v`, `ram_2c.v`, `reset_sync.v`, `sync_bit.v` | 22 | 22 | 100.0% |
| `rtl/track/table_ram.v`, `rtl/top/talus_top.v` | 9 | 9 | 100.0% |
| `rtl/top/clock_gen.v`, `rtl/top/reset_ctrl.v`, `rtl/track/track_engine.v` | no procedural lines | | |
| total | 3,272 | 3,183 | 97.3% |

The cases took between 8 s (`four_state`) and 67 s each, 15 to 17 minutes in all with the build, depending on the load of the machine.

## Lines not reached

The bar is met, but the lines below are not reached by any top-level case, and each group names the case that would reach it.

| File | Lines | What they do | Case that would reach them |
|---|---|---|---|
| `reg_block.v` | 86, 135, 146 to 148, 162 to 167 | write of `IRQ_ENABLE`, clear of `IRQ_STATUS`, reads of `STATUS`, the interrupt registers and the per-camera statistics | a host case that enables interrupts, reads and clears them and reads every counter |
| `buffer_manager.v` | 487 to 493, 644 to 646 | a batch still running when its frame becomes the older frame is aborted | a case whose batch is still running at the second frame start after its own, for example with `CUTOFF` beyond the last line and a very short blanking |
| `buffer_manager.v` | 542 to 551, 615, 632 to 637 | a batch that ends before the forwarder took the previous block waits in the queue, and a late block is published from it | a case with a block still being sent when the next batch ends |
| `buffer_manager.v` | 596 to 597, 602 to 603 | a frame-written event owed from an earlier frame, and a frame written with an error | a case with a write FIFO overflow or a frame that ends while its pyramid is still written |
| `pyramid_builder.v` | 259 to 262, 295, 302 to 303, 316 to 317 | an end marker refused by a full write FIFO, a frame start while the previous frame is still open, and a frame that ends with an error | a sensor that restarts `FV` before the end of a frame, and a frame end met while the write FIFO is full |
| `solver.v` | 118 to 121, 338 to 341 | clamping of a 25-bit sum, and the solver's rejection status | a scene with a saturated window or a singular system that passes the eigenvalue test |
| `engine_core.v` | 425 to 431, 443 to 444 | a point that the solver rejects, and status 5 | the same scene as for the solver |
| `corner_detector.v` | 493 to 495, 502 to 507 | the second slot of the candidate writer, used when two cells finish on consecutive beats | a width of 32n + 4 columns (for example 68 or 100) with candidates in the last cell |
| `forwarder.v` | 212, 284 to 288 | a new frame that arrives while the embedded lines are due or being sent cuts them | a sensor whose vertical blanking is shorter than the embedded lines |
| `corner_line_buffer.v` | 41 | writes to the upper 256 columns of the banked product buffer | any frame wider than 1,024 columns (the full-length case, which is not in `tests/cases`) |
| `patch_fetch.v`, `point_table.v`, `solver.v`, `engine_core.v` | `default` branches of state machines, `point_table.v` 592 | unreachable states and one scan flag | none, the `default` lines are unreachable by design |

## Earlier run

At commit `1a287c8` every case failed at the first tracked block (flags `0002`), and a Verilator run that ends in `$fatal` writes no coverage data, so no figure existed.

## Not checked

Line coverage counts no continuous assignment and no port connection, and toggle coverage is not measured. The unit testbenches under `tb/unit` are not part of the figure.
