# talus-klt

talus-klt is the FPGA image of a dual-camera point tracker on one LFE5U-85F-8BG756 (ECP5, CABGA756, speed grade 8). It sits between two 1280x800 12-bit 60 fps sensors and the host's applications processor. Each camera has its own channel: capture, a three-level pyramid in its own 2M x 36 synchronous SRAM, Harris corners in a banded region of interest, four Huber-weighted tracking engines with one 2x2 solver, a point table that tracks 384 points forward and back, and a video forwarder that appends the point records as embedded lines. The host configures the device over QSPI.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, every width and rounding, resets, clock loss, errors |
| `doc/interface.rst` | ports, video port and embedded lines, record layout, QSPI, register map, SRAM bus and layout, where requests meet |
| `doc/pins.rst` | pin and bank plan (generated with `flow/talus.lpf` by `flow/pins.py`) |
| `doc/clocking.rst` | clock and reset plan, every clock crossing |
| `doc/floorplan.rst` | floorplan as placed, and the placement region trials |
| `doc/microarchitecture.rst` | modules and the interfaces between them |
| `doc/budgets.rst` | tracking time, SRAM bandwidth and capacity, pins, I/O timing of the sensor, video and QSPI ports |
| `doc/sram_timing.rst` | SRAM bus cycle, I/O registers and the I/O timing budget |
| `doc/buffer_protocol.rst` | buffer ownership protocol and its Murphi model |
| `doc/design_review.rst` | design review findings and the tests that cover them |
| `doc/verification.rst`, `doc/scenarios.rst`, `doc/testplan.rst` | model and testbench file formats, scenario format, test plan |
| `doc/signoff.rst` | release checks and what each one proves |

## Building and testing

The test command is:

    make test

It builds the bit-exact model (`model/`, C++17) and its unit tests, lints the RTL with Verilator (as simulated and as synthesized, with width warnings on), runs the unit testbenches of every block (`tb/unit/*/run.sh`), the directed QSPI reset test (`tb/directed`), every top-level case in `tests/cases` under Verilator against the model and a four-state case under Icarus, synthesizes the whole design with `synth_ecp5` and fails on a signal with conflicting drivers, checks every pin, I/O standard and channel reset net, packs it with nextpnr and checks that every pin register sits in its I/O cell, and runs the planted faults of `tests/faults/table.csv`. The last line is `N passed, N failed`. `.ci/run` calls it from a clean checkout. It needs yosys, nextpnr-ecp5 with the Trellis database, ecppack, Verilator, Icarus Verilog, g++ and python3, which this kind of machine provides.

Full-size work runs outside CI:

| Command | What it does |
|---|---|
| `make release` | the netlist, then CI beside the whole sign-off of `doc/signoff.rst` |
| `make seeds` | place and route with the real pins on seeds 1 to 4 side by side, bitstream, I/O register check, timing summary |
| `make pnr SEED=N` | one seed |
| `make signoff-crossings`, `signoff-netlist`, `signoff-netlist-clock-loss`, `signoff-netlist-reset`, `signoff-coverage`, `signoff-four-state`, `signoff-full-length`, `signoff-worst-rate`, `signoff-selftest` | one sign-off step |
| `make model` | the Murphi model of the buffer protocol (needs the Debian package `rumur`) |
| `make -C model scenes` | the model on full-size synthetic scenes |
| `tb/top/run_case.sh verilator CASE` | one top-level case |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) to keep results between sessions.

## Status

This is release 1.1. Its RTL is that of commit fe01e10, and `make release` ran whole from a clean clone of commit 3051093 and ended with its final line (third run in `runs/release-1.1.md`). Since release 1.0 (`runs/release-1.0.md`) the record carries each point's final weighted residual and iteration count (record format 2, `ID` reads `0x7A1C_0002`), the `clk_trk` reset has copy flops per engine and block, the fetch unit's idle flag is registered, the synthesis stage fails on conflicting drivers, the routed crossing check judges each crossing by its launching and capturing cells, the sign-off runs `clock_loss_tracking` and `reset_mid_batch` on the netlist, every top-level case checks the point table's wait after an abort or a cutoff, and a seed whose router no longer converges is stopped. Two earlier runs of the same netlist failed: in the first (fe01e10) seed 3 did not converge and the crossing step had no routed design for it, and in the second (a8c1a14) a fixed limit of 6,000 s stopped the converging seed 1 on a machine on which nextpnr ran 1.5 times slower. The figures below come from the third run unless another run is named. The commits after 3051093 change documents and run records, the timing summary now also prints the run time and the stop reason of a seed that did not finish routing, and CI runs the planted faults six at a time and overlaps its long Icarus case with the other checks; none changes the RTL or a check's verdict.

Met:

- Timing with the real pins and no allow-fail option: the committed seed 1 and seeds 2 and 4 meet every clock with no hold violation, pack their bitstreams, and pass the I/O register and address stage checks. Seed 1 reaches 96.74 MHz on `clk_trk` (90), 200.80 MHz on `clk_sram` (150), 99.26 and 86.14 MHz on the sensor clocks (80) and 196.62 MHz on `qspi_sclk` (50). Release 1.0 met on seeds 1 and 4. Seed 3 does not converge in routing and the router watch stopped it.
- Every registered pin of the SRAM buses, sensors, video ports, QSPI and `irq` sits in the I/O cell of its pin on every routed seed (`flow/check_iologic.py`), and the sensor inputs pass through a 72-tap input delay that closes their hold window with the assumed figures (`doc/budgets.rst`).
- CI passes from a clean clone: `make test` in the third release run (41 checks), and `.ci/run` with an empty `HOME` on a clean clone of 1628a06 (41 passed, 0 failed, 1,121 s). Every top-level case in `tests/cases` (26) passes under Verilator with both channels compared word for word against the model, record bits 95:75 included. They include the residual cases (`residual_reseed`, `residual_exposure`, `residual_iter_zero`, and zeros on timed-out points in `cutoff_early` and `frame_before_cutoff`), clock loss in three phases and at the worst return phase, a sensor clock that first starts after reset, a system reset during an outage and during a tracking batch, the status, counter and live count registers, the early cutoff and a settings case that fails on the wrong tag. The directed QSPI test covers accesses during reset, on the first edge after it and cut by `CS_N`.
- Rates at 1280x800 and 60 fps with drifting sensor clocks are those of release 1.0 to 0.1 us: with every point at eight passes on every level (`worst_rate`) a batch takes 14.15 to 14.17 ms, 86% of its window, with at least 2.23 ms to spare and 80 M SRAM words a second, and with the normal stop rule a batch takes 9.9 ms (`runs/release-1.1.md`).
- Every top-level case of the RTL checks that the point table leaves its abort or cutoff state only when the engines and the fetch unit were idle in the cycle in which it decided, which holds the two-cycle wait before it reads the fetch unit's registered idle flag (`tb/top/abort_wait_check.v`). Six cases reach such an exit, and the check fails on three planted point table faults, a wait count of 0 among them (`runs/abort-wait-check.md`).
- The top-level cases cover 98.0% of the RTL's lines, against the bar of 90%. The Icarus four-state run shows no unknown control output after reset, and each of three planted unknowns is caught.
- The synthesized netlist passes `basic`, `clock_loss_tracking` (camera A's clock stops while channel A's batch runs, the other channel compared word for word) and `reset_mid_batch` in `make release`, with checked models of the block RAMs, registered multipliers and pin cells (`runs/release-1.1.md`), and each netlist case fails on a planted netlist fault (`runs/signoff-netlist.md`). `clock_late_start` and `clock_return` (a loss of camera B) passed once on the same netlist outside `make release` (`runs/signoff-netlist.md`). Before commit abd464f, `clock_loss_tracking` stopped the clock after channel A's batch had ended and aborted no batch, on the netlist of the first run too (`runs/abort-wait-check.md`).
- The routed crossing check passes on seeds 1, 2 and 4: 122 synchronizer and 533 bus inputs, 747 launching paths, each judged by its launching and capturing cells. A planted crossing that the earlier check passed by a net name now fails (`make signoff-selftest`).
- Record format 2 grows an engine by 8.9% `TRELLIS_COMB` and 5.2% flops with one more multiplier, the point table by one block RAM, the forwarder not at all, and the device by 6.1% `TRELLIS_COMB` (`runs/release-1.1.md`). No pass gets longer.
- The model's unit tests pass (338), and the unit testbenches of every block pass. The buffer protocol model finds no error in 39.8 million states (`runs/murphi-buffers.md`).
- The pin plan places all 191 ports in the banks that the board fixes, with matching I/O standards.
- On full-size scenes the model tracks with a mean error of 0.022 px and a 95th percentile of 0.040 px. The residual code separates tracked points from round-trip failures as groups but not point by point (`runs/model-scenes.md`).

## Known issues

| Issue | Reason or figure |
|---|---|
| Seed 3 does not route | On the release 1.1 netlist seed 3 does not converge: in the third run 228,698 arcs remained after 1,144 s of routing against 228,336 at 229 s, and the router watch stopped it. Its placement estimates were the lowest of the four (`cam_b_pclk` 56 MHz against 63 to 74). Three of four seeds meet every clock; the sixth run, with the serial residual coder, met on all four (`runs/pnr-sixth.md`). |
| The router watch judges progress by time | `flow/pnr_watch.py` stops a seed whose remaining arcs fell by less than 2% over 900 s of routing. The converging seeds of the release runs fell by at least 9.5% per window, so a machine about five times slower, or far more loaded, would stop a converging seed (`doc/signoff.rst`). |
| The floorplan is not applied | Three trials of placement regions missed. The first left 81,000 to 94,000 routing conflicts unrouted, the second routed but missed every clock but QSPI (`runs/floorplan-first.md`), and the third, with regions only for the logic that faces the pins, left 123,000 to 174,000 overused wires after 33 to 40 minutes of routing on all four seeds (`runs/floorplan-third.md`). The design fills over three quarters of the logic sites, so any region that leaves its own logic room packs the rest denser. The image is placed without regions, and `doc/floorplan.rst` describes where the placer puts each unit. |
| The design is larger than the estimate | The device is 83% full of logic: 69,184 `TRELLIS_COMB` and 54,760 flops against the estimate of about 52,000 LUTs (`runs/release-1.1.md`). Each engine is over 5,200 `TRELLIS_COMB` against about 3,200 LUTs, with 12 multipliers against 10, and the point table takes 4 block RAMs against its share of 3, so `tb/unit/table/ooc.sh` fails its block RAM bar (`runs/ooc-residual.md`). Timing closes at this size, so no function or width was cut to meet the estimate. |
| `clk_trk` margin is small | Seeds 1, 2 and 4 meet 90 MHz by 4.4% to 8.1%. The worst paths are the buffer manager's reset copy, which drives 594 flop resets and enables, and the point table's `engine_abort`. |
| A level track takes about 2,210 cycles, not 2,025 | The prologue needs 270 cycles and each pass 4 setup cycles, so the worst-case batch takes 14.17 ms of its 16.4 ms window. |
| I/O timing rests on assumed figures | nextpnr models no pad or I/O buffer delay on the ECP5. The SRAM, sensor, video and QSPI budgets use assumed data sheet, board and tap delay figures, each marked in `doc/budgets.rst` and `doc/sram_timing.rst`, which the board design must confirm. |
| The SRAM can take a command up to 20 ns after `RESET_N` falls | The reset presets `CE_N`, `WE_N` and `OE_N` asynchronously, but it reaches them through the `clk_sram` synchronizer and the channel's reset copy. The allowance in `doc/interface.rst` is 20.0 ns, three `clk_sram` periods, of which 10.8 ns is routed delay that `flow/signoff/reset_delay.py` checks on every routed seed and 9.2 ns are assumed input buffer, flop preset, pad and SRAM figures. With the same figures release 1.1, without the preset, let the SRAM take a command up to 20.1 to 20.9 ns after the fall, against the two cycles then documented (`runs/reset-delay.md`). |
| The netlist is simulated with nominal cell models | The netlist cases use the project's own `DP16KD`, `MULT18X18D` and `TRELLIS_IO` models, each checked against the RTL, and the sensor input delay at its nominal tap only. No Icarus run of the full netlist exists. `make release` runs a system reset and a clock loss of camera A on the netlist. A late clock start and a loss of camera B ran on it once, outside `make release`, and a reset of one domain alone has not run on it. |
| The Icarus four-state run is short | It covers two 64x64 frames per camera, because Icarus runs the design at about 4 us of simulated time per second. |
| `LIVE_COUNT` is predicted only where it is unambiguous | The model cannot place a batch's end more closely than its window, so `status_registers` checks the live count before frames, in steady state, during an outage and after a reset only (`runs/late-clock-live-count.md`). |
| Two fault rows prove little | Of the rows drawn in the point table's new lines, row 11 does not compile, so its catch is a build failure, and row 12 is caught only by the lint width warning and is probably equivalent in simulation. Rows 10 and 13 are caught by the table unit test. |
| Unproved timing relations of the residual | The engine testbench checks that `sv_residual` holds until the solver takes it, and a simulation check stops the run when a result takes an unsettled residual code, but neither has a formal proof. A late sensor clock across a system reset is not run. |
