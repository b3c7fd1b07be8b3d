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

This is release 1.4. Its RTL is that of commit 355cbd7, and `make release` ran whole from a clean clone of that commit, with the router watch's wall-clock backstop set to 7,200 s, and ended with its final line (`runs/release-1.4.md`). It changes no record format or pin of release 1.3 (`runs/release-1.3.md`), and `ID` still reads `0x7A1C_0002`. It repairs the release after a sensor clock returns: the buffer manager now holds the sensor side and the write FIFO's read side in reset through its hold-off and releases both as it runs again, so a frame whose `FV` rises just after the release is counted, numbered and written into its own buffer, where before it was forwarded and written but never registered, and the channel stayed out of step until a system reset. The figures below come from that run unless another run is named. The commits after 355cbd7 change the Murphi model of the buffer protocol to the same release point, add top-level cases that sweep a frame across the release with a model that accepts either outcome there, and change documents and run records. They change no RTL.

Met:

- Timing with the real pins and no allow-fail option: the committed seed 1 and seeds 3 and 4 meet every clock with no hold violation, pack their bitstreams, and pass the I/O register, address stage and reset delay checks. Seed 1 reaches 105.51 MHz on `clk_trk` (90), 187.23 MHz on `clk_sram` (150), 89.87 and 88.25 MHz on the sensor clocks (80) and 165.10 MHz on `qspi_sclk` (50). Seeds 3 and 4 reach 106.18 and 100.49 MHz on `clk_trk`, so the aim of 99 MHz holds on every routed seed. Seed 3 routed in 3,900 s, where it had stalled in releases 1.1 to 1.3. Seed 2 routed but missed `cam_a_pclk` (see the known issues).
- The SRAM's `CE_N`, `WE_N` and `OE_N` pin registers take the reset as an asynchronous preset in their I/O cells, and `flow/signoff/reset_delay.py` checks the routed `RESET_N` path to them on every routed seed, with every flop on the path and every pin register required to reset asynchronously: 7.388 to 8.376 ns against the routed budget of 10.8 ns, so with the assumed terms of `doc/interface.rst` no SRAM edge later than 17.576 ns after the fall of `RESET_N` takes a command, within the allowance of 20.0 ns (`runs/reset-delay.md`, figures of `runs/release-1.4.md`).
- Every registered pin of the SRAM buses, sensors, video ports, QSPI and `irq` sits in the I/O cell of its pin on every routed seed (`flow/check_iologic.py`), and the sensor inputs pass through a 72-tap input delay that closes their hold window with the assumed figures (`doc/budgets.rst`).
- CI passes from a clean clone: `make test` in the release run on 355cbd7 (48 passed, 0 failed), and `.ci/run` with an empty `HOME` on clean clones of 01d6262, which holds the new cases, and 2ee58e2 (51 passed, 0 failed, `make test` in 971 and 895 s, 816 s in release 1.3, with the Icarus four-state case now the longest check at 905 s). Every top-level case in `tests/cases` (34) passes under Verilator with both channels compared word for word against the model, record bits 95:75 included, and every pyramid word in SRAM of each complete frame compared with the model. They include three cases that sweep the first frame after six clock returns per camera from 11,380 to 11,805 ns after the return in steps of 25 ns, across the release window that the model derives from the RTL, accepting either outcome inside it (`release_sweep_1` to `_3`, which fail on the RTL before the repair, `runs/release-sweep.md`), the residual cases, clock loss in three phases and at the worst return phase, a sensor clock that first starts after reset and one that first starts across a system reset, a system reset during an outage, during a tracking batch and 0.5 ns after the SRAM edge of a read or a write on either bank (`reset_edge_write_a`, `reset_edge_read_a`), a loss of PLL lock during both batches (`pll_unlock_batch`), a batch with new settings directly after a cut batch (`settings_after_cut`), a reset of the QSPI front end alone by `CS_N` in mid-transfer before every host access, the status, counter and live count registers, the early cutoff and a settings case that fails on the wrong tag.
- Rates at 1280x800 and 60 fps with drifting sensor clocks: with every point at eight passes on every level (`worst_rate`) a batch takes 14.15 to 14.17 ms, 86% of its window, with at least 2,217.9 us to spare, and with the normal stop rule a batch takes 9.9 ms. Every batch time equals that of release 1.3, because the repair touches only the abort sequence.
- The device is 78.7% full of logic (65,870 `TRELLIS_COMB`, 53,936 flops), 31 `TRELLIS_COMB` fewer than release 1.3.
- Every top-level case of the RTL checks that the point table leaves its abort or cutoff state only when the engines and the fetch unit were idle in the cycle in which it decided (`tb/top/abort_wait_check.v`), that each engine's settings copy equals the batch settings while the engine works, that each residual code has settled when the solver takes it, that the fetch unit's accept equals the engines' request handshake, and that the engine's registered last item flag equals its row and column flags. The fetch unit test sweeps an abort over every cycle of a request and a grant and a reset in mid-grant, and fails on two planted grant faults that its earlier random aborts missed.
- The top-level cases cover 98.0% of the RTL's lines, against the bar of 90%. The Icarus four-state run shows no unknown control output after reset, and each of three planted unknowns is caught.
- The synthesized netlist passes `basic`, `clock_loss_tracking` (camera A's clock stops while channel A's batch runs), `reset_mid_batch` and `reset_qspi` (29 writes and 28 reads cut by `CS_N`) in `make release`, with the other channel compared word for word and with checked models of the block RAMs, registered multipliers and pin cells. Each netlist case fails on a planted netlist fault (`runs/signoff-netlist.md`).
- The routed crossing check passes on all four seeds: 122 synchronizer and 533 bus inputs, 747 launching paths, each judged by its launching and capturing cells (`make signoff-selftest` shows it fail on planted crossings).
- The registered fetch handshake of release 1.3 was reviewed by working cases through the RTL against the requirements and the plan (an abort in every cycle of a handshake and during a drain, back-to-back grants, a withdrawn request, a reset in mid-grant, the round robin), and `doc/design_review.rst` lists each case with the test that covers it. The review found no fault, and one missing rule of the guide, which `doc/microarchitecture.rst` now states.
- The model's unit tests pass, and the unit testbenches of every block pass, including a sweep of a pulse synchronizer event over the release of the `clk_trk` reset copies and engine aborts placed in the sum clear and result load cycles. The buffer manager unit test fails on a planted copy of the old release point. The buffer protocol model, with the sensor side released as the manager runs and a frame start allowed in every manager state, finds no error in 38.2 million states and gives a counterexample for the old release point (`runs/murphi-buffers.md`).
- The pin plan places all 191 ports in the banks that the board fixes, with matching I/O standards.
- On full-size scenes the model tracks with a mean error of 0.022 px and a 95th percentile of 0.040 px. The residual code separates tracked points from round-trip failures as groups but not point by point (`runs/model-scenes.md`).

## Known issues

| Issue | Reason or figure |
|---|---|
| Seed 2 misses `cam_a_pclk` | In release 1.4 seed 2 routed in 4,426 s but reached 70.01 MHz on `cam_a_pclk` against 80 MHz, 1.783 ns short, so three of four seeds meet every clock, which the requirements ask for, but not all four (`runs/release-1.4.md`). The path runs from the channel's tag copy of `HEIGHT` through the corner detector's pixel accept compare, which the placer put far from the rest of the detector, and the region unit's start into the load of its bounds, with 11.6 ns of routing. A registered region start would cut it, and is not made in this release, whose only RTL change is the clock-return repair. The seed that fails moves with small changes of the netlist: seed 3 did not converge in releases 1.1 to 1.3 and routed in 3,900 s in release 1.4. The HeAP placer routed all four seeds of the release 1.2 netlist but lost on `clk_sram`, `qspi_sclk` and `cam_a_pclk` (`runs/heap-release-1.2.md`), and router2 turned back on all four seeds of the release 1.1 netlist (`runs/router2-release-1.1.md`). |
| The router watch is slow to judge a router endgame | `flow/pnr_watch.py` now stops a seed whose remaining arcs fell by fewer than 400 over 10,000 arcs processed, which does not depend on the machine (`runs/router-watch.md`). In the endgame of seed 3 the router took 270 to 550 s per 1,000 arcs, so a window of 10,000 arcs lasts more than an hour of routing, and the wall-clock backstop `PNR_LIMIT` stopped the seed instead. That backstop depends on the machine: 14,400 s by default, 7,200 s in the release 1.3 and 1.4 runs, against 3,140 to 4,426 s for the seeds that routed. No seed of release 1.4 reached it. The rule for the last 800 arcs is checked only on a written log, and the watch reads router1's log only. |
| The floorplan is not applied | Three trials of placement regions missed (`runs/floorplan-first.md`, `runs/floorplan-third.md`). The static placer spreads cells without regard to regions and then legalises them into their regions, which added 28% of wirelength in the third trial. The image is placed without regions, and `doc/floorplan.rst` describes where the placer puts each unit. |
| The design is larger than the estimate | The device is 78.7% full of logic, 65,870 `TRELLIS_COMB` and 53,936 flops against the estimate of about 52,000 LUTs. An engine is about 5,419 `TRELLIS_COMB` out of context against about 3,200 LUTs, with 12 multipliers against 10, and the point table takes 4 block RAMs against its share of 3, so `tb/unit/table/ooc.sh` fails its block RAM bar (`runs/ooc-residual.md`). Timing closes at this size, so no function or width was cut to meet the estimate. |
| A level track takes 2,214 cycles on average, not 2,025 | The prologue needs 270 cycles and each pass 4 setup cycles, and a patch request that finds the fetch unit free waits one cycle more since release 1.3. With every point at eight passes on every level, the worst-rate run of release 1.4 measured batches of at most 14.17 ms, an average of 2,214 cycles a level track on each engine, replacement and record writing included (`runs/release-1.4.md`). A batch fits its 16.46 ms window while that average stays below 2,572 cycles. Single level tracks can take longer than the average, and no run gives a bound for one. |
| I/O timing rests on assumed figures | nextpnr models no pad or I/O buffer delay on the ECP5. The SRAM, sensor, video and QSPI budgets use assumed data sheet, board and tap delay figures, each marked in `doc/budgets.rst` and `doc/sram_timing.rst`, which the board design must confirm. |
| The SRAM can take a command up to 20 ns after `RESET_N` falls | The preset reaches the control pins through the `clk_sram` synchronizer and the channel's reset copy, 8.376 ns on the worst seed of release 1.4 that met timing (10.138 ns in release 1.3), 2.42 ns inside the routed budget. The allowance of 20.0 ns in `doc/interface.rst` holds 9.2 ns of assumed input buffer, flop preset, pad and SRAM figures, of which the 1.0 ns preset to output of a flop has no source. The `DQ` registers keep no reset, because their output, tristate and input registers share one set or reset input in the I/O cell, so `DQ` is released at the next `clk_sram` edge, and the testbench's SRAM model takes a write cut that way and leaves its word unknown. `reset_delay.py` reads the reset mode of each flop but not `LSROMUX` of an I/O cell, so it would accept an I/O register that ignores the reset net reaching it. The testbench has no pin delays, so the skew of `CE_N` and `WE_N` at a reset is not simulated. |
| The netlist is simulated with nominal cell models | The netlist cases use the project's own `DP16KD`, `MULT18X18D` and `TRELLIS_IO` models, each checked against the RTL, and the sensor input delay at its nominal tap only. No Icarus run of the full netlist exists. `make release` runs a system reset, a clock loss of camera A and a reset of the QSPI front end on the netlist. A late clock start and a loss of camera B ran once on the release 1.1 netlist, outside `make release`, and `clock_late_reset`, the SRAM edge resets, the PLL lock loss and `settings_after_cut` have not run on a netlist. |
| The Icarus four-state run is short | It covers two 64x64 frames per camera, because Icarus runs the design at about 4 us of simulated time per second. |
| `LIVE_COUNT` is predicted only where it is unambiguous | The model cannot place a batch's end more closely than its window, so `status_registers` checks the live count before frames, in steady state, during an outage and after a reset only (`runs/late-clock-live-count.md`). |
| Some planted faults prove little | Of the fault rows drawn in the point table, row 11 does not compile, so its catch is a build failure, and row 12 is caught only by the lint width warning and is probably equivalent in simulation. The planted clock monitor fault of `clock_late_reset` is caught by `clock_late_start` too. Rows 14 to 19, planted for the new cases, are each caught by an older check as well (`cutoff_early`, `reset_mid_batch`, `basic` or the engine's random abort), because no operator of the fixed list reaches logic that only the new cases exercise. The two grant faults of the fetch unit are planted by `tb/unit/memory/run.sh` itself, because no listed operator produces them. |
| Unproved timing relations | The engine testbench checks that `sv_residual` holds until the solver takes it, and simulation checks stop the run when a result takes an unsettled residual code, when an engine's settings copy lags while the engine works, when the fetch unit's accept differs from the engines' handshake, and when the engine's last item flag differs from its row and column flags. The handshake rule was also worked by hand through every abort, drain and reset case (`doc/design_review.rst`). None has a formal proof. |
| Review cases not covered by a test | No lock loss falls with an SRAM write in flight or with the PLL's clocks still running, and no host access falls inside a lock loss, so the not-ready reply that the specification gives for it is untested. The relock time of 5,060 ns is the testbench PLL model's figure. The pulse synchronizer sweep never drops a frame-written event. Aborts in mid-pass are placed only at random. The rule that a write cut by a reset leaves its word unknown is never seen to fail, because no case reads such a word (`doc/design_review.rst`). |
| The forwarder's own late header is not counted | When no descriptor is ready as a block is due, the forwarder sends a header with the late flag on its own. `LATE_COUNT` does not count that block, and its header repeats the previous late count. No case reaches it, because the buffer manager publishes every due block within the first gap, and this was found by reading the RTL, not by a test. |
| The clock-return release window rests on reading the RTL | The model's release window (`doc/scenarios.rst`) and the intervals of `doc/interface.rst` were derived from the RTL. The sweep saw the outcome change between 11,612.7 and 11,687.5 ns, inside the window, but no change came near its edges, so the 50 ns margin is not measured, and each camera's rises land at nearly the same phase of its own clock. No netlist case crosses a clock return near the release. The netlist, coverage and rate runs of release 1.4 were built before the testbench gained `--x-initial-edge` and the pyramid check (`runs/release-sweep.md`). |
| The worst path report covers setup only | `flow/signoff/worst_paths.py` times rising-edge setup paths between registers of one clock, not hold, and treats a read through distributed RAM as logic, as nextpnr does. |
