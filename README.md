# talus-klt

talus-klt is the FPGA image of a dual-camera point tracker on one LFE5U-85F-8BG756 (ECP5, CABGA756, speed grade 8). It sits between two 1280x800 12-bit 60 fps sensors and the host's applications processor. Each camera has its own channel: capture, a three-level pyramid in its own 2M x 36 synchronous SRAM, Harris corners in a banded region of interest, four Huber-weighted tracking engines with one 2x2 solver, a point table that tracks 384 points forward and back, and a video forwarder that appends the point records as embedded lines. The host configures the device over QSPI.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, every width and rounding, resets, clock loss, errors |
| `doc/interface.rst` | ports, video port and embedded lines, record layout, QSPI, register map, SRAM bus and layout, where requests meet |
| `doc/pins.rst` | pin and bank plan (generated with `flow/talus.lpf` by `flow/pins.py`) |
| `doc/clocking.rst` | clock and reset plan, every clock crossing |
| `doc/floorplan.rst` | intended floorplan (not yet applied as constraints) |
| `doc/microarchitecture.rst` | modules and the interfaces between them |
| `doc/budgets.rst` | tracking time, SRAM bandwidth and capacity, pins, I/O timing of the sensor, video and QSPI ports |
| `doc/sram_timing.rst` | SRAM bus cycle and its I/O timing budget |
| `doc/buffer_protocol.rst` | buffer ownership protocol and its Murphi model |
| `doc/design_review.rst` | design review findings and the tests that cover them |
| `doc/verification.rst`, `doc/scenarios.rst`, `doc/testplan.rst` | model and testbench file formats, scenario format, test plan |
| `doc/signoff.rst` | release checks and what each one proves |

## Building and testing

The test command is:

    make test

It builds the bit-exact model (`model/`, C++17) and its unit tests, lints the RTL with Verilator, runs the unit testbenches of every block (`tb/unit/*/run.sh`), runs every top-level case in `tests/cases` under Verilator against the model, runs a four-state case under Icarus, synthesizes the whole design with `synth_ecp5`, checks every pin and I/O standard, packs it with nextpnr for the device, and runs the planted faults of `tests/faults/table.csv`. The last line is `N passed, N failed`. `.ci/run` calls it from a clean checkout. It needs yosys, nextpnr-ecp5 with the Trellis database, ecppack, Verilator, Icarus Verilog, g++ and python3, which this kind of machine provides.

Full-size work runs outside CI:

| Command | What it does |
|---|---|
| `make seeds` | synthesis, then place and route with the real pins on seeds 1 to 4 side by side, bitstream, timing summary |
| `make pnr SEED=N` | one seed |
| `make model` | the Murphi model of the buffer protocol (needs the Debian package `rumur`) |
| `make -C model scenes` | the model on full-size synthetic scenes |
| `tb/top/run_case.sh verilator CASE` | one top-level case |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) to keep results between sessions.

## Status

Figures come from commit 42886e3 and later, as each run record in `runs/` states. The latest full-size figures come from commit 291c7fc (`runs/pnr-third.md`). The CI figures (31 checks passed in 14 minutes) come from the run of commit 34b7f09, the last commit that changes a check.

Met:

- Every top-level case in `tests/cases` passes under Verilator with both channels compared word for word against the model, including clock loss mid-frame, during tracking and during the embedded lines, the early cutoff with 94 timed-out points replayed into the model, a short frame that ends while a batch runs, a QSPI write before a reset with SCLK stopped, clock return, settings and geometry changes, and wrong line lengths (`runs/integration.md`).
- The unit testbenches of every block pass under Icarus and Verilator, and the model's 223 unit tests pass.
- The buffer protocol model finds no error in 39.8 million states, and each of four planted protocol faults gives a counterexample (`runs/murphi-buffers.md`).
- Every unit closes out of context with about a third of margin (`runs/ooc-*.md`).
- The pin plan places all 191 ports in the banks that the board fixes, with matching I/O standards.
- On full-size scenes the model tracks with a mean error of 0.022 px and a 95th percentile of 0.040 px (`runs/model-scenes.md`).
- The top-level cases cover 97.3% of the RTL's lines, against the bar of 90% (`runs/signoff-coverage.md`, commit f9a6e70).
- The Icarus four-state run shows no unknown control output after reset, and each of three planted unknowns is caught (`runs/signoff-four-state.md`).

## Known issues

| Issue | Reason or figure |
|---|---|
| The full design does not meet timing at full size | `clk_sram` fails on every seed: 135.5 and 143.8 MHz of 150 in the second run, 121.4 to 141.2 MHz in the third (`runs/pnr-second.md`, `runs/pnr-third.md`). `clk_trk` met on seeds 1 and 2 of the second run (100.4 and 91.4 MHz of 90) and seeds 3 and 4 of the third (92.1 and 96.8 MHz), and missed on seeds 1 and 2 of the third (83.5 and 84.1 MHz). Both sensor clocks and QSPI met on every seed, with no hold violation. The remaining `clk_sram` paths are a reset net that spans both channels, because synthesis merged the channels' reset synchronizers, and the 4.26 ns output of the write FIFO block RAM. No bitstream is packed while timing fails. |
| The design is larger than the estimate | The device is 78% full of logic: 64,907 `TRELLIS_COMB` against the estimate of about 52,000 LUTs (`runs/pnr-second.md`). Each engine is 5,358 `TRELLIS_COMB` against about 3,200 LUTs, with 11 multipliers (`runs/timing-engine.md`). |
| No floorplan | The placement fills the device evenly (`runs/pnr-first-seed4.png`). The floorplan of the plan is not yet written as constraints. |
| A level track takes about 2,170 cycles, not 2,025 | The prologue needs 270 cycles and each pass 4 setup cycles, so the worst-case batch is about 14.0 ms of the 16.4 ms window (`doc/budgets.rst`). |
| The sensor input hold margin is negative with the assumed figures | See `doc/budgets.rst`. It needs the sensor's output phase or an input delay, which the board design must settle. |
| Release sign-off checks not all met | The synthesized netlist matches the RTL on the two- and three-frame four-state cases, not yet on `basic`, which takes about an hour on the netlist (`runs/signoff-netlist.md`). The full-length run at 1280x800 and 60 fps shows batches of 9.9 ms (59.5% of the frame) and 72 M SRAM words a second, every word matched, and now waits only on a rerun after the testbench fix of the frame period (`runs/signoff-full-length.md`). The sign-off figures come from f9a6e70 and need a rerun on the later RTL. Seed 1 and one other seed meeting every clock is not met, and no bitstream packs while timing fails. |
| Lint waives width warnings | `make lint` runs Verilator with `-Wall` less `WIDTHEXPAND` and `WIDTHTRUNC` (86 warnings in the engine and solver), because their widths are checked bit for bit by the engine unit test and every top-level case. |
| I/O timing is not checked by a tool | nextpnr models no pad delays on the ECP5, so every I/O budget rests on assumed figures. |
| The Icarus four-state run is short | It covers two 64x64 frames per camera, because Icarus runs the design at about 4 us of simulated time per second. |
