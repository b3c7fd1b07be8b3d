# Eighth full-size run: registered fetch handshake

This trial placed and routed the RTL of commit 80d10c1 on seeds 1 to 4 with `flow/pnr.sh` (static placer, real pins, no allow-fail option, the router watch of that commit). Against release 1.2 it has two changes:

- The fetch unit drives `fq_ready` straight from its grant flop and grants from a registered copy of the engines' requests, so the abort no longer gates ready and no combinational path runs between the fetch unit and an engine. A simulation check in `patch_fetch.v` holds the fetch unit's accept equal to the engines' handshake in every cycle, and the directed abort and reset sweep of `tb/unit/memory` checks it (`doc/design_review.rst`).
- The engine's last item flag is a flop set one step ahead, and its issue enable is kept as a net one LUT from flops. Out of context the patch word enables fell from five LUT levels to four and the engine went from 152.95 to 158.23 MHz (`tb/unit/engine/ooc.sh`, seed 1).

The netlist has SHA-256 `22364a34...`, which the release 1.3 synthesis reproduced, so the release seeds place and route as these did.

## Timing

| Clock | Target | 1.2 seed 1 | trial seed 1 | 1.2 seed 2 | trial seed 2 | 1.2 seed 4 | trial seed 4 |
|---|---|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 94.38 | 104.66 | 101.93 | 105.17 | 91.69 | 105.46 |
| `clk_sram` | 150.01 MHz | 198.02 | 188.36 | 181.88 | 183.92 | 175.10 | 185.56 |
| `cam_a_pclk` | 80.00 MHz | 88.27 | 92.67 | 96.62 | 89.12 | 94.83 | 96.20 |
| `cam_b_pclk` | 80.00 MHz | 97.48 | 90.69 | 88.73 | 96.99 | 87.87 | 92.96 |
| `qspi_sclk` | 50.00 MHz | 197.59 | 196.97 | 186.01 | 178.67 | 179.66 | 156.86 |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 |
| run time | | 3,674 s | 4,332 s | 3,598 s | 4,345 s | 3,407 s | 3,697 s |

Every routed seed now has at least 104.66 MHz on `clk_trk`. No path of the worst 30 endpoints of any seed runs between the fetch unit and an engine, which was seed 4's limit in release 1.2. On seed 2 the fetch unit's abort copy still drives registers inside the fetch unit (rank 3, 1.846 ns of slack).

## What limits `clk_trk` now

`flow/signoff/worst_paths.py` lists the worst endpoint of each path on the routed SDF. No endpoint of any seed has less than 1.0 ns of slack at 90 MHz, and the worst 30 fall in these units:

| Seed | Worst slack | Worst path | Units of the worst 30 endpoints |
|---|---|---|---|
| 1 | 1.556 ns | engine A2, `base_row` across 63 tiles, the row adder and the patch bank read address, to a bank output register | buffer managers A and B, forwarder B, engines A2 and A3 |
| 2 | 1.603 ns | engine B0, `recip_high_14` through the operand select to the `mh_mult` multiplier input, a 108-tile net to the multiplier | engine B0, patch fetch A, point table A and B, engine A3, buffer manager A |
| 4 | 1.629 ns | buffer manager A, from the line start synchronizer through the event pick to the enables of the batch settings, 7 levels with a 79-tile net | buffer manager A, solver A, point table A |

Each of these is a path inside one unit that the placer spreads, either far from its multiplier (seed 2) or across a few dozen columns (seeds 1 and 4). None was changed, because every routed seed met the 99 MHz aim with 5.5 MHz or more to spare.

## Seed 3

Seed 3 did not finish routing. Its router fell below 1,000 arcs after about 2,160 s of routing and then slowed down, taking 270 to 550 s per 1,000 arcs processed, while the remaining arcs went down and up again:

    Info:     479000 |   ...   |       309|    271.42    4004.49|
    Info:     480000 |   ...   |       328|    514.95    4519.44|
    Info:     481000 |   ...   |       527|    441.39    4960.83|

The time-based watch of this commit stopped it at that line, 6,360 s after the seed started:

    pnr_watch: FAIL stopping the run: router stopped converging: 527 arcs remain after 4961 s of routing (iteration 481000), against 309 at 4004 s, less than 2% fewer in 900 s

The arcs-processed watch of the release commit would not have stopped it there, because 1,490 arcs remained 10,000 arcs processed earlier. At 400 to 550 s per 1,000 arcs, its next verdicts lie more than an hour of routing away, so in such an endgame only the wall-clock backstop stops the seed.

## Not checked

The trial ran beside the HeAP comparison (`heap-release-1.2.md`) and helper simulations, so its run times are longer than those of the release 1.2 run. No netlist simulation or rate run was made on this netlist outside the release run.
