# talus-klt

talus-klt is the FPGA image of a dual-camera point tracker on one LFE5U-85F-8BG756 (ECP5, CABGA756, speed grade 8). It sits between two 1280x800 12-bit 60 fps sensors and the host's applications processor. Each camera has its own channel: capture, a three-level pyramid in its own 2M x 36 synchronous SRAM, Harris corners in a banded region of interest, four Huber-weighted tracking engines with one 2x2 solver, a point table that tracks 384 points forward and back, and a video forwarder that appends the point records as embedded lines. The host configures the device over QSPI.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, every width and rounding, resets, clock loss, errors |
| `doc/interface.rst` | ports, video port and embedded lines, record layout, QSPI, register map, SRAM bus and layout, where requests meet |
| `doc/pins.rst` | pin and bank plan (generated with `flow/talus.lpf` by `flow/pins.py`) |
| `doc/clocking.rst` | clock and reset plan, every clock crossing |
| `doc/floorplan.rst` | floorplan and its placement regions |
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

This is release 1.0. Its full-size sign-off ran with `make release` from a clean checkout of commit d7af26d (`runs/release-1.0.md`). The commits after it change no RTL, constraint or setting that the release flow uses. They fix the file list of the directed QSPI reset test, which failed to build in that run's CI, add the floorplan regions that the flow does not apply, and bring the documents and run records up to the results. `.ci/run` passed from clean clones of commit e385b12 (36 checks in 18 minutes) and of commit 6db4f33, which adds the floorplan files that no check or flow step runs (36 checks in 16 minutes). The commits after 6db4f33 change documents, and the directed test now compiles every testbench model as the case runner does (it passes under Verilator and Icarus, and its fault row is still caught; the whole of `.ci/run` was not repeated after that). Since then the sign-off also runs `clock_loss_tracking` and `reset_mid_batch` on the netlist, a sensor clock can start late (`clock_late_start`), and the model predicts `LIVE_COUNT`. `clock_late_start` and `status_registers` were run under Verilator and Icarus (`runs/late-clock-live-count.md`) and the two netlist cases under Verilator (`runs/signoff-netlist.md`). `basic` on the netlist and the whole of `.ci/run` were not repeated.

Met:

- Timing with the real pins and no allow-fail option: the committed seed 1 and seed 4 meet every clock with no hold violation, and their bitstreams pack. Seed 1 reaches 100.59 MHz on `clk_trk` (90), 161.34 MHz on `clk_sram` (150), 87.71 and 93.55 MHz on the sensor clocks (80) and 173.61 MHz on `qspi_sclk` (50).
- Every registered pin of the SRAM buses, sensors, video ports, QSPI and `irq` sits in the I/O cell of its pin on every routed seed (185 I/O logic cells, `flow/check_iologic.py`), and the sensor inputs pass through a 72-tap input delay that closes their hold window with the assumed figures (`doc/budgets.rst`).
- The routed crossing check passes on all four seeds: 126 synchronizer and 533 bus inputs within their bounds.
- Every top-level case in `tests/cases` (22 at release 1.0, and `clock_late_start` since) passes under Verilator with both channels compared word for word against the model, including clock loss in three phases and at the worst return phase, a sensor clock that first starts after reset, a system reset during an outage and during a tracking batch, the status, counter and live count registers after every event that changes them, the early cutoff, a short frame that cuts a running batch and a settings case that fails on the wrong tag. The directed QSPI test covers accesses during reset, on the first edge after it and cut by `CS_N` (695 checks).
- Rates at 1280x800 and 60 fps with drifting sensor clocks: every batch of 384 points ends before its cut. With every point at eight passes on every level (`worst_rate`), a batch takes 14.17 ms, 86% of its window, with 2.23 ms to spare and 80 M SRAM words a second during the batch. With the normal stop rule a batch takes 9.9 ms (`runs/release-1.0.md`).
- The top-level cases cover 97.6% of the RTL's lines, against the bar of 90%.
- The Icarus four-state run shows no unknown control output after reset, and each of three planted unknowns is caught.
- The netlist smoke test passes on `basic`: the synthesized netlist, with checked models of the block RAMs, registered multipliers and pin cells, matches the model on all 76,842 and 76,582 expected video tokens. The release 1.0 netlist also passes `clock_loss_tracking` and `reset_mid_batch`, which the sign-off now runs beside `basic`, and each fails on a planted netlist fault (`runs/signoff-netlist.md`).
- The unit testbenches of every block pass, and the model's 223 unit tests pass. The buffer protocol model finds no error in 39.8 million states, and each of four planted protocol faults gives a counterexample (`runs/murphi-buffers.md`).
- The pin plan places all 191 ports in the banks that the board fixes, with matching I/O standards.
- On full-size scenes the model tracks with a mean error of 0.022 px and a 95th percentile of 0.040 px (`runs/model-scenes.md`).

## Known issues

| Issue | Reason or figure |
|---|---|
| The floorplan is not applied | The regions of `doc/floorplan.rst` are written as placement constraints (`flow/floorplan.py`, `flow/floorplan.txt`), but the first trial with them left 81,000 to 94,000 routing conflicts after about 100 minutes of routing on two seeds, where the release routes in 37 to 75 minutes without them, and a second table routed but missed every clock but QSPI (`clk_trk` 78 to 80 MHz, `clk_sram` 110 to 120 MHz, `runs/floorplan-first.md`). The channel halves were packed denser than the device as a whole, and the lower half has 62 multiplier sites for channel B's 55 multipliers. Release 1.0 therefore places without regions, and its SRAM address stages are placed where the placer puts them. |
| The design is larger than the estimate | The device is 77% full of logic: 65,224 `TRELLIS_COMB` and 52,596 flops against the estimate of about 52,000 LUTs (`runs/release-1.0.md`). Each engine is 5,387 `TRELLIS_COMB` against about 3,200 LUTs, with 11 multipliers (`runs/ooc-track.md`). Timing closes at this size, so no function or width was cut to meet the estimate. |
| Two of four seeds miss `clk_trk` | Seeds 2 and 3 reach 82.70 and 87.94 MHz of 90. On both the worst path is channel A's `clk_trk` reset, one synchronizer driving about 1,700 flop resets and enables through a LUT over 119 tiles (`runs/release-1.0.md`). The release's four `clk_sram` copy flops per channel were merged into one by synthesis. Each channel now has 10 `clk_trk` and 4 `clk_sram` copies that stay apart, and the fetch unit's idle flag is registered, but that design has not been placed and routed yet (`runs/reset-copies.md`). |
| A level track takes about 2,210 cycles, not 2,025 | The prologue needs 270 cycles and each pass 4 setup cycles, so the worst-case batch takes 14.17 ms of its 16.4 ms window (`runs/signoff-worst-rate.md`). |
| I/O timing rests on assumed figures | nextpnr models no pad or I/O buffer delay on the ECP5. The SRAM, sensor, video and QSPI budgets use assumed data sheet, board and tap delay figures, each marked in `doc/budgets.rst` and `doc/sram_timing.rst`, which the board design must confirm. The routed delays of the SRAM address stages were not reported. |
| The netlist is simulated with nominal cell models | The netlist smoke test uses the project's own `DP16KD`, `MULT18X18D` and `TRELLIS_IO` models, each checked against the RTL, and the sensor input delay at its nominal tap only. No Icarus run of the full netlist exists. A system reset and a clock loss of camera A run on the netlist, but a reset of one domain alone, a late clock start and a loss of camera B do not. |
| The Icarus four-state run is short | It covers two 64x64 frames per camera, because Icarus runs the design at about 4 us of simulated time per second. |
| Crossing lines match by net names | A `bus`, `ram` or `async` line of `flow/signoff/crossings.txt` also matches by any net name on the worst path, and the first matching line decides. The PLL lock line therefore stands first. A crossing whose path passes a net named after another bus could be judged by that bus's line. |
