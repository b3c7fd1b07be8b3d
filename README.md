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

It builds the bit-exact model (`model/`, C++17) and its unit tests, lints the RTL with Verilator (as simulated and as synthesized, with width warnings on), runs the unit testbenches of every block (`tb/unit/*/run.sh`), the directed QSPI reset test (`tb/directed`), every top-level case in `tests/cases` under Verilator against the model and a four-state case under Icarus, synthesizes the whole design with `synth_ecp5` and fails on a signal with conflicting drivers, checks every pin, I/O standard and channel reset net, packs it with nextpnr and checks that every pin register sits in its I/O cell, runs the router watch, the reset delay check and the worst path report on their committed bad inputs, and runs the planted faults of `tests/faults/table.csv`. The last line is `N passed, N failed`. `.ci/run` calls it from a clean checkout. It needs yosys, nextpnr-ecp5 with the Trellis database, ecppack, Verilator, Icarus Verilog, g++ and python3, which this kind of machine provides.

Full-size work runs outside CI:

| Command | What it does |
|---|---|
| `make release` | the netlist, then CI beside the whole sign-off of `doc/signoff.rst` |
| `make seeds` | place and route with the real pins on seeds 1 to 4 side by side, bitstream, I/O register check, timing summary |
| `make pnr SEED=N` | one seed |
| `make signoff-crossings`, `signoff-netlist`, `signoff-netlist-clock-loss`, `signoff-netlist-reset`, `signoff-netlist-reset-qspi`, `signoff-coverage`, `signoff-four-state`, `signoff-full-length`, `signoff-worst-rate`, `signoff-selftest` | one sign-off step |
| `make model` | the Murphi model of the buffer protocol (needs the Debian package `rumur`) |
| `make -C model scenes` | the model on full-size synthetic scenes |
| `tb/top/run_case.sh verilator CASE` | one top-level case |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) to keep results between sessions.

## Status

This is release 1.2. Its RTL is that of commit d50186e, and `make release` ran whole from a clean clone of that commit and ended with its final line (`runs/release-1.2.md`). It changes no function, record format, rate or pin of release 1.1 (`runs/release-1.1.md`), and `ID` still reads `0x7A1C_0002`. Since release 1.1 the pulse synchronizers have no reset gate, each engine and the fetch unit has its own `engine_abort` flop, each engine keeps a registered copy of the batch settings, the engines are trimmed by 3,322 `TRELLIS_COMB` in all, an engine hang after an abort just behind a patch done pulse is fixed, the SRAM control pins are preset asynchronously by the reset with the routed `RESET_N` path checked on every seed, `reset_qspi` cuts QSPI transfers and runs on the netlist, and `clock_late_reset` starts a sensor clock across a system reset. The figures below come from that run unless another run is named. The commits after d50186e change run records and documents, let the reset delay check use the SDF reader of the crossing check, and add `flow/signoff/worst_paths.py`, which lists the worst register paths of one clock from the routed SDF.

Met:

- Timing with the real pins and no allow-fail option: the committed seed 1 and seeds 2 and 4 meet every clock with no hold violation, pack their bitstreams, and pass the I/O register, address stage and reset delay checks. Seed 1 reaches 94.38 MHz on `clk_trk` (90), 198.02 MHz on `clk_sram` (150), 88.27 and 97.48 MHz on the sensor clocks (80) and 197.59 MHz on `qspi_sclk` (50). Seed 2 reaches 101.93 MHz on `clk_trk` and seed 4 91.69 MHz. Seed 3 does not converge in routing and the router watch stopped it, as in release 1.1.
- The SRAM's `CE_N`, `WE_N` and `OE_N` pin registers take the reset as an asynchronous preset in their I/O cells, and `flow/signoff/reset_delay.py` checks the routed `RESET_N` path to them on every routed seed: 7.691 to 9.945 ns against the routed budget of 10.8 ns, so with the assumed terms of `doc/interface.rst` no SRAM edge later than 19.145 ns after the fall of `RESET_N` takes a command, within the allowance of 20.0 ns. The testbench fails any SRAM command after the fall, and `reset_mid_batch` drops the reset just after a command starts (`runs/reset-delay.md`).
- Every registered pin of the SRAM buses, sensors, video ports, QSPI and `irq` sits in the I/O cell of its pin on every routed seed (`flow/check_iologic.py`), and the sensor inputs pass through a 72-tap input delay that closes their hold window with the assumed figures (`doc/budgets.rst`).
- CI passes from a clean clone: `make test` in the release run (43 checks), and `.ci/run` with an empty `HOME` on a clean clone of 833efb0 (43 passed, 0 failed, 704 s; 849 s on 41740b0, and 1,312 s on ce33c83 while the release run shared the machine). The reset delay check of 833efb0 uses the SDF reader of the crossing check, and its reports on release seeds 1, 2 and 4 are the same as in the release run. Every top-level case in `tests/cases` (27) passes under Verilator with both channels compared word for word against the model, record bits 95:75 included. They include the residual cases, clock loss in three phases and at the worst return phase, a sensor clock that first starts after reset and one that first starts across a system reset (`clock_late_reset`), a system reset during an outage and during a tracking batch, a reset of the QSPI front end alone by `CS_N` in mid-transfer before every host access (`reset_qspi`), the status, counter and live count registers, the early cutoff and a settings case that fails on the wrong tag.
- Rates at 1280x800 and 60 fps with drifting sensor clocks are those of release 1.1 to 0.1 us: with every point at eight passes on every level (`worst_rate`) a batch takes 14.15 to 14.17 ms, 86% of its window, with at least 2.23 ms to spare and 80 M SRAM words a second, and with the normal stop rule a batch takes 9.9 ms.
- The device is 78.7% full of logic (65,862 `TRELLIS_COMB`, 53,920 flops), against 82.7% in release 1.1. `flow/breakdown.py` breaks one engine down by submodule, stage group and process from the synthesized netlist (`runs/engine-breakdown.md`), and the trim it led to removed the reset from every engine enable and saved 433 `TRELLIS_COMB` and 169 flops per engine out of context, with every engine cycle count unchanged (`runs/engine-trim.md`).
- Every top-level case of the RTL checks that the point table leaves its abort or cutoff state only when the engines and the fetch unit were idle in the cycle in which it decided (`tb/top/abort_wait_check.v`, `runs/abort-wait-check.md`), that each engine's settings copy equals the batch settings while the engine works, and that each residual code has settled when the solver takes it. The point table unit test fails when its five abort copies differ, and the engine unit test aborts one to five cycles after a patch done pulse.
- The top-level cases cover 98.0% of the RTL's lines, against the bar of 90%. The Icarus four-state run shows no unknown control output after reset, and each of three planted unknowns is caught.
- The synthesized netlist passes `basic`, `clock_loss_tracking` (camera A's clock stops while channel A's batch runs), `reset_mid_batch` and `reset_qspi` (29 writes and 28 reads cut by `CS_N`) in `make release`, with the other channel compared word for word and with checked models of the block RAMs, registered multipliers and pin cells. Each netlist case fails on a planted netlist fault (`runs/signoff-netlist.md`).
- The routed crossing check passes on seeds 1, 2 and 4: 122 synchronizer and 533 bus inputs, 747 launching paths, each judged by its launching and capturing cells (`make signoff-selftest` shows it fail on planted crossings).
- The changes of this release to the synchronizers, the point table, the engines and the SRAM control pins were reviewed by working cases through the RTL against the requirements and the plan, and `doc/design_review.rst` lists each case with what covers it. The review found the engine hang of row 26, now fixed and tested, and two wrong statements of `doc/interface.rst` about a flush and a stopped clock, now corrected. The model fix for `clock_late_reset` was not reviewed.
- The model's unit tests pass (338), and the unit testbenches of every block pass. The buffer protocol model finds no error in 39.8 million states (`runs/murphi-buffers.md`).
- The pin plan places all 191 ports in the banks that the board fixes, with matching I/O standards.
- On full-size scenes the model tracks with a mean error of 0.022 px and a 95th percentile of 0.040 px. The residual code separates tracked points from round-trip failures as groups but not point by point (`runs/model-scenes.md`).

## Known issues

| Issue | Reason or figure |
|---|---|
| Seed 3 does not route | In release 1.2 the router watch stopped seed 3 with 100,864 arcs left after 1,949 s of routing, against 100,474 at 1,030 s. The seed that fails to converge moves with small changes of the netlist (seed 3 in release 1.1, seeds 3 and 4 in `runs/pnr-seventh.md`). router2 turned back after about 16 iterations on all four seeds of the release 1.1 netlist and is not used; its congestion map puts the overuse in rows 48 to 79, where the two channels' engines meet (`runs/router2-release-1.1.md`). The placer spreads each engine over 36 to 90 columns, several times its own area. Seed 3 of release 1.2 keeps the channels in their own halves and still does not converge, and the 4% of logic that the engine trim removed did not make every seed route. Three of four seeds meet every clock, which the requirements ask for, but not the four that this release aimed at. |
| `clk_trk` reaches 99 MHz on one seed only | Seeds 1, 2 and 4 meet 90 MHz at 94.38, 101.93 and 91.69 MHz (slack 0.516, 1.300 and 0.205 ns). On seed 4 the fetch unit's abort copy sits beside the point table, 2.95 ns from the fetch unit, and the path goes on through the combinational grant and request loop between the fetch unit and engine 0. On seed 1 the path stays inside one engine whose cells span 42 columns and 30 rows. The abort gate and the grant loop can be registered, which changes the fetch unit's handshake and needs a review and a full-size trial (`runs/release-1.2.md`). |
| The router watch judges progress by time | `flow/pnr_watch.py` stops a seed whose remaining arcs fell by less than 2% over 900 s of routing. The converging seeds of the release runs fell by at least 9.5% per window, so a machine about five times slower, or far more loaded, would stop a converging seed (`doc/signoff.rst`). It reads router1's log only. |
| The floorplan is not applied | Three trials of placement regions missed (`runs/floorplan-first.md`, `runs/floorplan-third.md`). The static placer spreads cells without regard to regions and then legalises them into their regions, which added 28% of wirelength in the third trial. The image is placed without regions, and `doc/floorplan.rst` describes where the placer puts each unit. |
| The design is larger than the estimate | The device is 78.7% full of logic, 65,862 `TRELLIS_COMB` and 53,920 flops against the estimate of about 52,000 LUTs. An engine is 5,413 `TRELLIS_COMB` out of context against about 3,200 LUTs, with 12 multipliers against 10, and the point table takes 4 block RAMs against its share of 3, so `tb/unit/table/ooc.sh` fails its block RAM bar (`runs/ooc-residual.md`). Timing closes at this size, so no function or width was cut to meet the estimate. |
| A level track takes about 2,210 cycles, not 2,025 | The prologue needs 270 cycles and each pass 4 setup cycles, so the worst-case batch takes 14.17 ms of its 16.4 ms window. |
| I/O timing rests on assumed figures | nextpnr models no pad or I/O buffer delay on the ECP5. The SRAM, sensor, video and QSPI budgets use assumed data sheet, board and tap delay figures, each marked in `doc/budgets.rst` and `doc/sram_timing.rst`, which the board design must confirm. |
| The SRAM can take a command up to 20 ns after `RESET_N` falls | The preset reaches the control pins through the `clk_sram` synchronizer and the channel's reset copy, 9.945 ns on the worst routed seed. The allowance of 20.0 ns in `doc/interface.rst` holds 9.2 ns of assumed input buffer, flop preset, pad and SRAM figures, of which the 1.0 ns preset to output of a flop has no source. The `DQ` registers keep no reset, because their output, tristate and input registers share one set or reset input in the I/O cell, so `DQ` is released at the next `clk_sram` edge. `reset_delay.py` passes through the reset input of any flop on the path without checking that it is asynchronous. |
| The netlist is simulated with nominal cell models | The netlist cases use the project's own `DP16KD`, `MULT18X18D` and `TRELLIS_IO` models, each checked against the RTL, and the sensor input delay at its nominal tap only. No Icarus run of the full netlist exists. `make release` runs a system reset, a clock loss of camera A and a reset of the QSPI front end on the netlist. A late clock start and a loss of camera B ran once on the release 1.1 netlist, outside `make release`, and `clock_late_reset` has not run on a netlist. |
| The Icarus four-state run is short | It covers two 64x64 frames per camera, because Icarus runs the design at about 4 us of simulated time per second. |
| `LIVE_COUNT` is predicted only where it is unambiguous | The model cannot place a batch's end more closely than its window, so `status_registers` checks the live count before frames, in steady state, during an outage and after a reset only (`runs/late-clock-live-count.md`). |
| Some planted faults prove little | Of the fault rows drawn in the point table, row 11 does not compile, so its catch is a build failure, and row 12 is caught only by the lint width warning and is probably equivalent in simulation. The planted clock monitor fault of `clock_late_reset` is caught by `clock_late_start` too, and no fault was found that only the new case catches. |
| Unproved timing relations | The engine testbench checks that `sv_residual` holds until the solver takes it, a simulation check stops the run when a result takes an unsettled residual code, and another stops it when an engine's settings copy lags while the engine works. None has a formal proof. |
| Review cases not covered by a test | No case places a pulse synchronizer event on the edge where the `clk_trk` reset copies are released, none starts a batch with new settings directly after a cut batch, and aborts in the engine's sum clear and result load cycles were worked by reasoning only. No case drops `RESET_N` after the SRAM edge of a read or a write, where the testbench's SRAM model would fail the released `DQ` of a write that the design leaves harmless, and no case drops the PLL lock. `+reset_align` moves the rise of `RESET_N` in `reset_mid_batch` too, so camera B's frame rises 1,987.5 ns after it, inside the 2 us guard of the scenarios (`doc/design_review.rst`). |
