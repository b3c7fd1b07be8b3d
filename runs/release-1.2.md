# Release 1.2 sign-off

Release 1.2 changes no function, record format, rate or pin of release 1.1, and `ID` still reads `0x7A1C_0002`. Its RTL is that of commit d50186e. Against release 1.1 (RTL of fe01e10) it has:

- pulse synchronizers without a reset gate on their output, and one `engine_abort` flop per engine and one for the fetch unit (`pnr-seventh.md`),
- a registered copy of the batch settings in each engine,
- a trimmed engine: stages 16 to 20 shared by the prologue and the iteration, the sums cleared through the flop reset, one residual coder, and no reset in the enables (`engine-trim.md`, `engine-breakdown.md`),
- the engine's delayed patch done pulses dropped at an abort, which fixes a hang found by review (`doc/design_review.rst`, row 26),
- an asynchronous preset on the SRAM `CE_N`, `WE_N` and `OE_N` pin registers, and a routed check of the `RESET_N` path to them on every seed (`reset-delay.md`),
- `reset_qspi` with cut QSPI transfers, run on the netlist in `make release`, and the new case `clock_late_reset` with the model fix that lets it run (`signoff-netlist.md`, `late-clock-reset.md`).

router2 was tried on the release 1.1 netlist and not adopted (`router2-release-1.1.md`).

## Run

The run was made from a clean clone of d50186e into `/var/cache/talus-klt/release-12a`, with `build/` inside the clone:

    git clone /work/main release-12a && cd release-12a && make release

`make release` passed whole and ended with its final line:

    crossings: PASS seeds 1 2 4
    signoff: all checks passed
    release: done

The netlist has SHA-256 `ba6a604a...`. The release bar of the requirements (the committed seed and one other) is met, and the aim of this release, all four seeds, is not.

## Timing against release 1.1

Every seed ran with `flow/pnr.sh` (static placer, real pins, no floorplan, no allow-fail option) on one core each, beside the sign-off simulations and CI.

| Clock | Target | 1.1 seed 1 | 1.2 seed 1 | 1.1 seed 2 | 1.2 seed 2 | 1.1 seed 3 | 1.2 seed 3 | 1.1 seed 4 | 1.2 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 96.74 | 94.38 | 97.32 | 101.93 | stopped | stopped | 93.95 | 91.69 |
| `clk_sram` | 150.01 MHz | 200.80 | 198.02 | 193.16 | 181.88 | | | 198.10 | 175.10 |
| `cam_a_pclk` | 80.00 MHz | 99.26 | 88.27 | 92.68 | 96.62 | | | 90.04 | 94.83 |
| `cam_b_pclk` | 80.00 MHz | 86.14 | 97.48 | 89.14 | 88.73 | | | 89.85 | 87.87 |
| `qspi_sclk` | 50.00 MHz | 196.62 | 197.59 | 175.13 | 186.01 | | | 202.43 | 179.66 |
| hold violations | | 0 | 0 | 0 | 0 | | | 0 | 0 |
| run time | | 5,994 s | 3,674 s | 3,652 s | 3,598 s | 2,525 s | 3,481 s | 3,708 s | 3,407 s |
| bitstream bytes | | 1,714,881 | 1,688,762 | 1,716,852 | 1,680,632 | | | 1,716,203 | 1,680,043 |
| `RESET_N` to control pin preset, worst | | | 9.945 ns | | 7.691 ns | | | | 9.195 ns |

Seed 3 was stopped by the router watch again:

    pnr_watch: FAIL stopping the run: router stopped converging: 100864 arcs remain after 1949 s of routing (iteration 250000), against 100474 at 1030 s, less than 2% fewer in 900 s

Seeds 1, 2 and 4 meet every clock with no hold violation, pack their bitstreams and pass the I/O register, address stage and reset delay checks. The reset delay check finds the worst `RESET_N` path at 9.945 ns on seed 1 (`sram_a_we_n`), within the routed budget of 10.8 ns of the 20.0 ns allowance, so with the assumed terms no SRAM edge later than 19.145 ns after the fall takes a command.

## What limits closure

`clk_trk` reaches 99 MHz only on seed 2. The worst paths of the other seeds:

- Seed 4 (91.69 MHz, 0.205 ns of slack): from the fetch unit's `engine_abort` copy, which the placer put at (76,14) beside the point table that drives it, 2.95 ns across to the fetch unit at (15,15), then through the fetch unit's grant logic and engine 0's request logic and back, 9.25 ns of routing in 10.91 ns. The fetch unit gates `fq_ready` with its abort input combinationally, and the grant and the engines' requests form one combinational loop between two units 30 to 40 columns apart.
- Seed 1 (94.38 MHz): inside channel B's engine 0, from its patch read address to its word enable, 9.30 ns of routing in 10.60 ns, because that engine's cells span columns 24 to 66 and rows 49 to 79.

Both come from where the placer puts the units, and neither is a logic depth problem. The picture of seed 1 (`release-1.2-seed1-units.png`) shows the same spread elsewhere: part of channel A's solver sits in rows 75 to 88 among channel B's engines, 40 rows from the rest of it. Taking the combinational abort gate and the grant loop out of the fetch unit changes the handshake between the fetch unit and the engines, so it needs a review and a full-size trial, and was not made for this release.

Seed 3 placed each engine as widely as the routed seeds (the middle 80% of an engine's cells over 36 to 75 columns), and a separate `--no-route` run of it shows the channels in their own halves (channel A's engines in rows 6 to 53, channel B's in rows 53 to 92), so the mixing of the channels seen on seed 3 of release 1.1 (`router2-release-1.1.md`) is not what stops it. Its placement estimates were again the lowest of the four on `clk_trk` (60.43 MHz) and `cam_a_pclk` (69.73 MHz). In release 1.1, the seventh run and this one, one or two seeds of four stopped converging, and which seeds they were changed with small changes of the netlist. The engine trim took 3,322 `TRELLIS_COMB` out of the device (78.7% full against 82.7%), which was not enough to route every seed.

## Fill against release 1.1

| Cells (nextpnr pack) | Release 1.1 | Release 1.2 | Change |
|---|---|---|---|
| `TRELLIS_COMB` | 69,184 (82.7%) | 65,862 (78.7%) | -3,322 |
| `TRELLIS_FF` | 54,760 | 53,920 | -840 |
| `LUT4` (yosys) | 40,616 | 37,224 | -3,392 |
| `CCU2C` (yosys) | 10,825 | 10,848 | +23 |
| `DP16KD` | 128 | 128 | 0 |
| `MULT18X18D` | 118 | 118 | 0 |

The engine trim saved 3,469 `TRELLIS_COMB` and 1,352 flops in the netlist of its own branch (`engine-trim.md`). The settings copies add 360 flops, the abort copies 8.

## Simulation and checks

| Step | Result | Figures |
|---|---|---|
| CI half (`make test`) | PASS | 43 passed, 0 failed (new: `top-clock_late_reset`, `reset-delay`) |
| self-test | PASS | every planted fault caught |
| `full_length` | PASS | batches of 9,878.6 to 9,917.6 us, 60.2 to 60.4% of their window, as in release 1.1 |
| `worst_rate` | PASS | batches of 14,146.3 to 14,171.8 us, 86.1 to 86.4% of their window, at least 2,226.3 us left, 79.8 to 80.2 M SRAM words/s, as in release 1.1 |
| coverage | PASS | 98.0% of the RTL lines |
| four-state (Icarus) | PASS | 1,958 s, three planted unknowns caught |
| netlist build | PASS | 1,628 s |
| netlist `basic` | PASS | 4,266 s, all 76,842 and 76,582 expected video tokens matched |
| netlist `clock_loss_tracking` | PASS | 4,259 s, camera B's 76,582 tokens matched word for word while camera A's clock stopped during its batch |
| netlist `reset_mid_batch` | PASS | 2,704 s, with the reset dropped just after a bank A command starts |
| netlist `reset_qspi` | PASS | 4,240 s, 29 writes and 28 reads cut by `CS_N`, each followed 2 ns later by an access, all 67,482 and 76,323 tokens matched |
| routed crossings | PASS | seeds 1, 2 and 4, 122 synchronizer and 533 bus inputs, 747 launching paths each; seed 3 has no routed design |

## Not checked

No seed was placed with regions. The netlist runs use the project's cell models at nominal delay. `clock_late_start`, `clock_late_reset` and a loss of camera B have not run on this netlist. The reset delay allowance rests on 9.2 ns of assumed buffer, preset and SRAM figures (`reset-delay.md`).
