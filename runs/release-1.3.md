# Release 1.3 sign-off

Release 1.3 changes no function, record format, pin or `ID` (`0x7A1C_0002`) of release 1.2. Its RTL is that of commit 23dd547. Against release 1.2 (RTL of d50186e) it has:

- a registered handshake between the patch fetch unit and the engines: `fq_ready` is the fetch unit's grant flop, and the fetch unit grants from requests that it registered a cycle earlier, with a simulation check that its accept equals the engines' handshake (`pnr-eighth.md`, `doc/design_review.rst`),
- the engine's last item flag registered one step ahead, with its issue enable kept one LUT from flops.

The flow gained the arcs-processed router watch (`router-watch.md`), a reset delay check that passes only asynchronous resets, and `flow/signoff/worst_paths.py`, whose report of the 30 worst `clk_trk` endpoints every routed seed now keeps. CI gained five checks, the top-level cases `reset_edge_write_a`, `reset_edge_read_a`, `pll_unlock_batch` and `settings_after_cut` and the worst path test, and three unit tests grew: a pulse synchronizer sweep across the reset release, engine aborts placed in the sum clear and result load cycles, and a directed abort and reset sweep of the fetch unit with two planted faults. The HeAP placer was compared on the release 1.2 netlist and not adopted (`heap-release-1.2.md`).

## Run

The run was made from a clean clone of 23dd547 into `/var/cache/talus-klt/release-13a`, with `build/` inside the clone:

    git clone /work/main release-13a && cd release-13a && PNR_LIMIT=7200 make release

`PNR_LIMIT=7200` lowers the wall-clock backstop of the router watch from 14,400 s to 7,200 s for this run. The trial of the same netlist (`pnr-eighth.md`) showed seed 3 in a router endgame whose batches had grown to 270 to 550 s per 1,000 arcs, where the arcs-processed watch of this commit gives its next verdict only after an hour or more of routing, while the other seeds finished in 3,697 to 4,345 s. The limit bounds that seed without touching the others.

`make release` passed whole and ended with its final line:

    crossings: PASS seeds 1 2 4
    signoff: all checks passed
    release: done

The netlist has SHA-256 `22364a34...`, the same as the trial's, and seeds 1, 2 and 4 reproduced the trial's figures exactly.

## Timing against release 1.2

Every seed ran with `flow/pnr.sh` (static placer, real pins, no floorplan, no allow-fail option) on one core each, beside the sign-off simulations and CI.

| Clock | Target | 1.2 seed 1 | 1.3 seed 1 | 1.2 seed 2 | 1.3 seed 2 | 1.2 seed 3 | 1.3 seed 3 | 1.2 seed 4 | 1.3 seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 94.38 | **104.66** | 101.93 | **105.17** | stopped | stopped | 91.69 | **105.46** |
| `clk_sram` | 150.01 MHz | 198.02 | 188.36 | 181.88 | 183.92 | | | 175.10 | 185.56 |
| `cam_a_pclk` | 80.00 MHz | 88.27 | 92.67 | 96.62 | 89.12 | | | 94.83 | 96.20 |
| `cam_b_pclk` | 80.00 MHz | 97.48 | 90.69 | 88.73 | 96.99 | | | 87.87 | 92.96 |
| `qspi_sclk` | 50.00 MHz | 197.59 | 196.97 | 186.01 | 178.67 | | | 179.66 | 156.86 |
| hold violations | | 0 | 0 | 0 | 0 | | | 0 | 0 |
| run time | | 3,674 s | 3,706 s | 3,598 s | 3,703 s | 3,481 s | 7,201 s | 3,407 s | 3,140 s |
| bitstream bytes | | 1,688,762 | 1,686,773 | 1,680,632 | 1,679,124 | | | 1,680,043 | 1,680,713 |
| `RESET_N` to control pin preset, worst | | 9.945 ns | 8.547 ns | 7.691 ns | 10.138 ns | | | 9.195 ns | 8.184 ns |

The 99 MHz aim on `clk_trk` is met on every routed seed, with 5.66 MHz or more to spare. Every routed seed meets every clock with no hold violation, packs its bitstream and passes the I/O register, address stage and reset delay checks. The reset delay check now also requires every flop on the path and every pin register to reset asynchronously, which all do. Its worst path, 10.138 ns on seed 2 (`sram_a_ce_n`), is 0.66 ns inside the routed budget of 10.8 ns, so with the assumed terms no SRAM edge later than 19.338 ns after the fall takes a command (allowance 20.0 ns).

Seed 3 was stopped by the wall-clock limit, near the end of its routing but in a slow endgame:

    Info:     482000 |   118230     349947 |  466   534 |       336|     416.87    4697.02|
    Info:     483000 |   118781     350389 |  551   442 |       299|     860.23    5557.24|
    pnr_watch: FAIL stopping the run: the hard limit of 7200 s has passed

It had fallen below 1,000 arcs after 1,683 s of routing, and from 476,000 arcs processed on it took 276 to 860 s per 1,000 arcs while its remaining arcs moved between 299 and 684, as in the trial. The arcs-processed rule did not stop it, because it still lost more than 400 arcs, or half of what remained, over each 10,000 arcs processed. In the trial the time-based watch stopped the same seed at 481,000 arcs processed. Whether this seed would finish given hours more is not known. The release bar of the requirements (the committed seed and one other) is met, and all four seeds are not.

## Worst paths

The worst `clk_trk` endpoints (`worst_paths.txt` of each seed) all lie inside one unit that the placer spreads:

| Seed | Worst slack at 90 MHz | Path |
|---|---|---|
| 1 | 1.556 ns | engine A2: `base_row` over a 63-tile net, the row adder and the patch bank read address, to a bank output register (8 levels) |
| 2 | 1.603 ns | engine B0: `recip_high_14` through the `mh_mult` operand select to the multiplier input, over a 108-tile net |
| 4 | 1.629 ns | buffer manager A: the line start synchronizer through the event pick to the batch settings enables (7 levels, a 79-tile net) |

No endpoint of any seed has less than 1.0 ns of slack. No path of the worst 30 endpoints runs between the fetch unit and an engine, and the fetch unit's abort copy appears only on seed 2, at rank 3 and 1.846 ns, on paths inside the fetch unit.

## Fill against release 1.2

| Cells (nextpnr pack) | Release 1.2 | Release 1.3 | Change |
|---|---|---|---|
| `TRELLIS_COMB` | 65,862 (78.7%) | 65,901 (78.8%) | +39 |
| `TRELLIS_FF` | 53,920 | 53,936 | +16 |
| `LUT4` (yosys) | 37,224 | 37,231 | +7 |
| `CCU2C` (yosys) | 10,848 | 10,863 | +15 |
| `DP16KD` | 128 | 128 | 0 |
| `MULT18X18D` | 118 | 118 | 0 |

The 16 flops are the fetch units' registered requests (4 each) and the engines' last item flags (one each).

## Rates against release 1.2

A request that finds the fetch unit free is now granted a cycle later, at most 1,152 cycles (12.8 us) in a batch (`doc/budgets.rst`). Every batch of both rate runs, against the same batch of release 1.2:

| Run | Batch (camera, frame) | 1.2 batch us | 1.3 batch us | 1.3 margin us |
|---|---|---|---|---|
| `full_length` | 0, 1 | 9,915.4 | 9,915.3 | 6,524.9 |
| `full_length` | 1, 1 | 9,904.3 | 9,904.3 | 6,483.2 |
| `full_length` | 0, 2 | 9,897.2 | 9,897.2 | 6,542.9 |
| `full_length` | 1, 2 | 9,889.7 | 9,889.7 | 6,497.8 |
| `full_length` | 0, 3 | 9,917.6 | 9,917.6 | |
| `full_length` | 1, 3 | 9,878.6 | 9,878.6 | |
| `worst_rate` | 0, 1 | 14,171.8 | 14,149.9 | 2,290.3 |
| `worst_rate` | 1, 1 | 14,161.2 | 14,163.2 | 2,224.3 |
| `worst_rate` | 0, 2 | 14,152.6 | 14,162.5 | 2,277.7 |
| `worst_rate` | 1, 2 | 14,146.3 | 14,169.6 | 2,217.9 |
| `worst_rate` | 0, 3 | 14,150.1 | 14,147.2 | |
| `worst_rate` | 1, 3 | 14,160.0 | 14,152.7 | |

The batches of frame 3 are cut by the end of the run, so they have no window. The worst-case batch ends at least 2,217.9 us before its cut, against 2,226.3 us in release 1.2. Batches of the worst-rate run move by up to 23.3 us either way, because the grant cycle changes the order in which the engines' patches reach the SRAM.

## Simulation and checks

| Step | Result | Figures |
|---|---|---|
| CI half (`make test`) | PASS | 48 passed, 0 failed (43 in release 1.2; new: `top-reset_edge_write_a`, `top-reset_edge_read_a`, `top-pll_unlock_batch`, `top-settings_after_cut`, `worst-paths`), `unit-engine` 1,049 s against 990 s |
| self-test | PASS | every planted fault caught |
| `full_length` | PASS | batches of 9,878.6 to 9,917.6 us, 60.2 to 60.4% of their window, every batch within 0.1 us of release 1.2 |
| `worst_rate` | PASS | batches of 14,147.2 to 14,169.6 us, 86.1 to 86.5% of their window, at least 2,217.9 us left (2,226.3 us in release 1.2), 79.9 to 80.1 M SRAM words/s |
| coverage | PASS | 98.0% of the RTL lines, as in release 1.2 |
| four-state (Icarus) | PASS | three planted unknowns caught; the CI case took 1,297 s |
| netlist build | PASS | 1,409 s (1,628 s in release 1.2) |
| netlist `basic` | PASS | 3,627 s (4,266 s in release 1.2), all 76,842 and 76,582 expected video tokens matched |
| netlist `clock_loss_tracking` | PASS | 3,616 s (4,259 s), camera B's 76,582 tokens matched while camera A's clock stopped during its batch |
| netlist `reset_mid_batch` | PASS | 2,112 s (2,704 s), with the reset dropped just after a bank A command starts |
| netlist `reset_qspi` | PASS | 3,592 s (4,240 s), 29 writes and 28 reads cut by `CS_N`, each followed 2 ns later by an access, all 67,482 and 76,323 tokens matched |
| routed crossings | PASS | seeds 1, 2 and 4, 122 synchronizer and 533 bus inputs, 747 launching paths each; seed 3 has no routed design |

## CI after the release

`.ci/run` with an empty `HOME` on a clean clone of 2f47c69, the release record commit, gave 48 passed, 0 failed, with `make test` in 816 s (704 s for the 43 checks of release 1.2, on a clean clone of 833efb0). The machine was otherwise idle. It gave the same on 88e85cf, after the shared netlist reader and the testbench task, again in 816 s.

## Not checked

No seed was placed with regions. The netlist runs use the project's cell models at nominal delay. `clock_late_start`, `clock_late_reset`, a loss of camera B and the four new top-level cases have not run on this netlist.
