# Release 1.0 sign-off

The release ran from a clean clone of commit d7af26d into `/var/cache/talus-klt/release-1`, with `build/` inside the clone:

    git clone /work/main release-1 && cd release-1 && make release

`make release` built the netlist once, then ran `make test` beside `make signoff`. The sign-off ran its self-test, then the four seeds, the netlist smoke test, coverage, the four-state run and both rate runs side by side, and the crossing check last. A floorplan trial and one simulation of another commit shared the machine during the first hour.

## Timing

No floorplan was applied (see `floorplan-first.md`). Every seed used `flow/pnr.sh` with the static placer and the real pins, without an allow-fail or allow-unconstrained option.

    timing_summary: PASS seeds 1 4 meet every clock

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 100.59 MHz | 82.70 MHz | 87.94 MHz | 92.75 MHz |
| `clk_sram` | 150.01 MHz | 161.34 MHz | 150.97 MHz | 180.38 MHz | 171.44 MHz |
| `cam_a_pclk` | 80.00 MHz | 87.71 MHz | 88.75 MHz | 92.98 MHz | 94.87 MHz |
| `cam_b_pclk` | 80.00 MHz | 93.55 MHz | 89.61 MHz | 82.64 MHz | 86.97 MHz |
| `qspi_sclk` | 50.00 MHz | 173.61 MHz | 189.07 MHz | 165.73 MHz | 186.95 MHz |
| hold violations | | 0 | 0 | 0 | 0 |
| run time | | 3,001 s | 3,541 s | 4,465 s | 2,223 s |

Seeds 1 and 4 meet every clock, hold included, and packed their bitstreams (1,655,138 bytes for seed 4), which meets the bar of the committed seed and one of the three others. Seeds 2 and 3 miss `clk_trk`. On each of them the worst path starts at channel A's `clk_trk` reset synchronizer and runs through one LUT to about 1,700 flop resets and enables of the engines and the buffer manager (1.65 to 1.76 ns of logic, 9.7 to 10.3 ns of routing). The `clk_trk` reset has no copies yet, as the `clk_sram` reset now has, and that is the next fix.

The logic is 65,224 `TRELLIS_COMB` (77%) and 52,596 flops, with 126 `DP16KD`, 110 `MULT18X18D` and 191 `TRELLIS_IO`. The I/O register check passed on every seed (185 I/O logic cells: 100 input, 153 output and 76 tristate registers, and 28 input delays). The placement of seed 1 is in `release-1.0-seed1.png`.

| Seed | Clock | Worst path | Logic | Routing |
|---|---|---|---|---|
| 1 | `clk_sram` | `sram_ctrl.write_recent` to the burst address enable | 1.12 ns | 5.08 ns |
| 1 | `clk_trk` | patch fetch to the buffer manager's abort | 1.65 ns | 8.29 ns |
| 1 | `cam_a_pclk` | `LV` I/O register to the capture logic, 131 tiles | 2.38 ns | 9.03 ns |
| 2 | `clk_trk` | channel A's `clk_trk` reset to an engine flop reset | 1.76 ns | 10.33 ns |
| 3 | `clk_trk` | channel A's `clk_trk` reset to a buffer manager enable | 1.65 ns | 9.72 ns |
| 4 | `clk_sram` | a `clk_sram` reset copy to a controller flop reset | 0.68 ns | 5.15 ns |

Against the fifth run (`pnr-fifth.md`) the reset copies moved the `clk_sram` reset off the top of the list on seeds 1 to 3, and `clk_sram` now passes on every seed.

## Crossings

The crossing check passed on all four seeds:

    check_crossings: PASS 126 synchronizer inputs and 533 bus inputs within their bounds

## Simulations

| Step | Result | Figure |
|---|---|---|
| self-test | PASS | the clean probe passes, and each of nine planted faults is caught |
| coverage | PASS | 97.6% of 3,273 RTL lines, every case passing |
| four-state | PASS | clean run in 860 s, and each of three planted unknowns caught |
| `full_length` | PASS | batches of 9.88 to 9.92 ms, 60.2 to 60.4% of their window, 72.2 M SRAM words/s at most in a frame period |
| `worst_rate` | PASS | batches of 14.15 to 14.17 ms, 86.1 to 86.4% of their window, at least 2,226 us left, 80 M SRAM words/s during a batch (76% of usable) |
| netlist smoke test, `basic` | PASS | 6 frames a camera, all 76,842 and 76,582 expected tokens matched, 8 ms simulated in 4,074 s after 423 s of synthesis and 719 s of build |

In `worst_rate` the model runs all 2,304 level tracks of every batch at eight passes, and every record carries status 0. A batch takes 101% of the 14.0 ms that `budgets.rst` derives, because a level track takes about 2,210 cycles there.

## CI

`make test` in the release ran 34 checks to a pass and failed two: the directed QSPI reset test did not build, because its file list lacked the I/O cell models that the pin registers now need, and the fault runner then failed its row 7, whose check must pass on the clean design before a planted fault can count. Commit fdafda8 adds the models to the test's file list and changes nothing else, and the test and its fault row pass since (695 checks under Verilator and Icarus).

`.ci/run` then passed from a clean clone of commit e385b12, which holds the fix, with an empty HOME:

    36 passed, 0 failed
    ci: make test finished in 1073 s

It passed again from a clean clone of commit 6db4f33, which adds the floorplan files and the release records (36 passed, 0 failed, 969 s).

`make release` itself ended with an error, because its `make test` half failed as above, while its `make signoff` half ended with `signoff: all checks passed`.

## Not checked

Hold is checked by nextpnr at one corner with no clock skew (`doc/signoff.rst`). The I/O timing rests on the assumed figures of `budgets.rst` and `sram_timing.rst`. The routed delays of the SRAM address stages were not listed.
