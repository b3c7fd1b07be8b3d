# Release 1.4 sign-off

Release 1.4 repairs the clock-return release of the buffer manager. Its RTL is that of commit 355cbd7. It changes no record format, pin or `ID` (`0x7A1C_0002`) of release 1.3 (`release-1.3.md`).

## Cause and fix

On a clock return the buffer manager released `pclk_reset_request` and `sram_flush` as it entered its 16-cycle hold-off (`AB_HOLD`) and ignored every event until the hold-off ended. A sensor frame whose `FV` rose in that window, about 50 to 140 ns after the release, was forwarded and written into SRAM, but its frame start was thrown away. The manager then numbered every later frame one lower than the frames forwarded, wrote frames into the wrong buffers, sent an empty late block that no rule gives, and lost its resumed block on a later loss, until a system reset. The Murphi model of the buffer protocol had the same release point and forbade a frame start during the hold-off, so it could not find the fault, and the scenario model refused every frame within 2 us of a return, so no top-level case reached the window.

The manager now keeps both requests high through the hold-off and releases them as it enters `AB_RUN`, so the sensor side and the write FIFO's read side leave reset only while the manager takes their events. The spurious event of a pulse source that is reset still falls inside the Reset step, because the source toggle clears asynchronously as the request rises. The buffer manager unit test sends its hold-off events with both requests still high and fails on a planted copy of the old release point. The Murphi model was changed to the same release point, lets the sensor start a frame in any state once its side is out of reset, and gives a counterexample for the old release point as planted fault 4 (`murphi-buffers.md`).

## Run

The run was made from a clean clone of 355cbd7 into `/var/cache/talus-klt/release-14a`, with `build/` inside the clone:

    git clone /work/main release-14a && cd release-14a && PNR_LIMIT=7200 make release

`PNR_LIMIT=7200` keeps the wall-clock backstop of release 1.3. No seed reached it.

`make release` passed whole and ended with its final line:

    timing_summary: PASS seeds 1 3 4 meet every clock
    crossings: PASS seeds 1 2 3 4
    signoff: all checks passed
    release: done

The netlist has SHA-256 `f364d98a...`. The design is 65,870 `TRELLIS_COMB` (78.7%) and 53,936 flops after packing, 31 `TRELLIS_COMB` fewer than release 1.3 and the same flops.

## Timing against release 1.3

Every seed ran with `flow/pnr.sh` (static placer, real pins, no floorplan, no allow-fail option) on one core each, beside the sign-off simulations and CI.

| Clock | Target | 1.3 seed 1 | 1.4 seed 1 | 1.3 seed 2 | 1.4 seed 2 | 1.3 seed 3 | 1.4 seed 3 | 1.3 seed 4 | 1.4 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 104.66 | 105.51 | 105.17 | 104.46 | stopped | 106.18 | 105.46 | 100.49 |
| `clk_sram` | 150.01 MHz | 188.36 | 187.23 | 183.92 | 187.13 | | 178.67 | 185.56 | 183.82 |
| `cam_a_pclk` | 80.00 MHz | 92.67 | 89.87 | 89.12 | **70.01** | | 87.45 | 96.20 | 86.80 |
| `cam_b_pclk` | 80.00 MHz | 90.69 | 88.25 | 96.99 | 91.68 | | 92.89 | 92.96 | 97.35 |
| `qspi_sclk` | 50.00 MHz | 196.97 | 165.10 | 178.67 | 186.88 | | 177.49 | 156.86 | 141.58 |
| hold violations | | 0 | 0 | 0 | 0 | | 0 | 0 | 0 |
| run time | | 3,706 s | 3,262 s | 3,703 s | 4,426 s | 7,201 s | 3,900 s | 3,140 s | 3,203 s |
| bitstream bytes | | 1,686,773 | 1,684,345 | 1,679,124 | none | | 1,681,268 | 1,680,713 | 1,677,506 |
| `RESET_N` to control pin preset, worst | | 8.547 ns | 8.376 ns | 10.138 ns | | | 7.388 ns | 8.184 ns | 7.416 ns |

Seeds 1, 3 and 4 meet every clock with no hold violation, pack their bitstreams and pass the I/O register, address stage and reset delay checks. The 99 MHz aim on `clk_trk` holds on every routed seed (100.49 MHz or more). Seed 3 routed in 3,900 s, where it had stalled in releases 1.1 to 1.3. The reset delay is 7.388 to 8.376 ns on the passing seeds, against the routed budget of 10.8 ns, so with the assumed terms no SRAM edge later than 17.576 ns after the fall of `RESET_N` takes a command (allowance 20.0 ns). The routed crossing check passes on all four seeds (122 synchronizer and 533 bus inputs, 747 launching paths).

Seed 2 routed but missed `cam_a_pclk` by 1.783 ns:

    Info: Max frequency for clock '$glbnet$cam_a_pclk$TRELLIS_IO_IN': 70.01 MHz (FAIL at 80.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source channel_a.tag_height_r_TRELLIS_FF_Q_8.Q
    Info:    routing  4.02  4.42 Net channel_a.tag_height_p[0] (111,24) -> (46,8)
    Info:    routing  2.74  9.26 Net channel_a.corner_detector.accept (47,7) -> (97,11)
    Info: 2.67 ns logic, 11.61 ns routing

The path runs from the channel's tag copy of `HEIGHT` through the corner detector's pixel accept compare (a carry chain placed at x 46, far from the rest of the detector at x 80 to 122) and the region unit's start into the load of its `y_low` bounds, 7 levels with 11.6 ns of routing. The region start is taken combinationally from the accept compare, so a registered start, one cycle later and long before the first bound is used, would cut the path in two. It is not made in this release, whose only RTL change is the clock-return repair. The seed that fails moves with small changes of the netlist (seed 3 in releases 1.1 to 1.3, seed 2 here).

## Worst `clk_trk` paths

| Seed | Worst slack at 90 MHz | Path |
|---|---|---|
| 1 | 1.633 ns | engine B2: the fetch handshake flag through 8 levels to the synchronous clear of the `vx` registers |
| 3 | 1.693 ns | fetch unit B: `setup_column` through 10 levels to `setup_source` |
| 4 | 1.160 ns | buffer manager B: the candidate done synchronizer through the event pick to the `blk_late_count` enables (9 levels) |

## Simulations

CI half: 48 passed, 0 failed. The routed checks above, coverage 98.0% of the RTL lines, and the Icarus four-state run, which catches each of its three planted unknowns, passed. The netlist passed `basic` (4,865 s), `clock_loss_tracking` (4,785 s), `reset_mid_batch` (2,950 s) and `reset_qspi` (4,818 s), slower than in release 1.3 because the machine ran other simulations beside them.

The rate runs give exactly the batch times of release 1.3: with the normal stop rule (`full_length`) batches of 9,878.6 to 9,917.6 us, and with every point at eight passes (`worst_rate`) batches of 14,147.2 to 14,169.6 us, the smallest margin before the cut 2,217.9 us. The repair touches only the abort sequence, which no rate run enters.

## Not checked in this run

The three `release_sweep` cases, which sweep a frame across the release, the pyramid check of every case and the testbench's `--x-initial-edge` build came after this run, on the same RTL. `.ci/run` with an empty `HOME` on a clean clone of 01d6262 ran them: 51 passed, 0 failed, `make test` in 971 s (`release-sweep.md`). The netlist, coverage and rate runs above were built without them, and no netlist case crosses a clock return with a frame near the release.
