# Third floorplan trial

This trial tried the version that `floorplan-first.md` proposed. Only the logic that faces the pins got a region: each SRAM controller with its pin stages by its banks, channel B's two address stages along the route to bank 4, each capture by its sensor pins, and the QSPI slave and the forwarders by the right-hand banks. The engines, solvers, point tables, corner detectors, pyramid builders, FIFOs and the register block went to one region, `free`, that holds the rest of the die. The static placer keeps cells in their regions only when every logic cell has one (second trial), so `free` stands for "no region" here. The table is `flow/floorplan.txt` as committed with this record.

The netlist was that of release 1.0 (commit d7af26d), so the release's own four seeds are the same netlist placed without regions. nextpnr is deterministic for a given netlist, seed and command, so the release figures need no second run. The four seeds ran side by side with `FLOORPLAN=flow/floorplan.txt bash flow/pnr.sh BUILD SEED`, which adds `--pre-place flow/floorplan.py` to the release command.

    floorplan: capture_a  TRELLIS_COMB    732 of   1456 sites (50%)
    floorplan: qspi       TRELLIS_COMB    524 of   1064 sites (49%)
    floorplan: free       TRELLIS_COMB  62092 of  71496 sites (87%)

## Result

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, same seeds |
|---|---|---|---|---|---|
| HPWL after the last legalisation | 943,571 | 968,160 | 974,797 | 962,626 | 639,208 to 673,306 |
| legalisation step of that HPWL | 302,082 | 318,665 | 288,081 | 303,704 | 65,027 to 68,033 |
| wirelength after refinement | 740,056 | 752,409 | 775,566 | 769,911 | 576,540 to 618,305 |
| placement estimate, `clk_trk` | 62.13 MHz | 52.75 MHz | 60.42 MHz | 53.66 MHz | 60.09 to 72.43 MHz |
| placement estimate, `clk_sram` | 107.61 MHz | 108.25 MHz | 123.12 MHz | 118.60 MHz | 106.81 to 152.16 MHz |
| placement estimate, `cam_a_pclk` | 76.38 MHz | 63.21 MHz | 74.82 MHz | 71.31 MHz | 66.29 to 75.64 MHz |
| placement estimate, `cam_b_pclk` | 59.92 MHz | 60.60 MHz | 62.96 MHz | 55.97 MHz | 61.60 to 75.23 MHz |
| overused wires when stopped | 161,700 | 141,498 | 123,146 | 173,804 | routed in 37 to 75 min |
| routing time when stopped | 2,233 s | 1,994 s | 2,375 s | 2,373 s | |

At 270,000 routed arcs the release seeds had 70,000 to 94,000 overused wires left, and this trial 123,000 to 162,000. Seed 4 stayed at about 174,000 for its last 20 minutes. All four runs were stopped unrouted after 33 to 40 minutes of routing, beyond the time in which the release routes completely, so no routed clock figure exists for this table.

## Cause

The picture (`floorplan-third-seed1.png`, regions outlined) shows it. The pin-facing regions stay mostly empty, because each must leave the placer room and the logic they hold is small, so the rest of the design is packed into `free` at 87% of its logic sites, against 77% over the whole die without regions. The static placer spreads the cells without regard to the regions and then legalises them into their regions, which adds 288,000 to 319,000 of wirelength in that one step against 65,000 to 68,000 without regions. Refinement recovers only part of it, the placement carries 28% more wire, and routing congests.

All three trials end the same way: the design fills 77% of the device's logic, and any region that must leave room for its own logic raises the density of everything else. The image is placed without regions (`flow/pnr.sh` with `FLOORPLAN` empty), and `doc/floorplan.rst` describes where the placer puts each unit on the committed seed.

## Not checked

No seed routed, so neither the routed crossing check, nor the I/O register check, nor `floorplan.py check` ran on this trial. The regions held every constrained cell at placement (the script's capacity check passed), but whether the placer kept them inside was not read back.
