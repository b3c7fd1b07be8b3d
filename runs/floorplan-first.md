# First floorplan trial

The floorplan of `doc/floorplan.rst` was written as placement regions (`flow/floorplan.txt`) that `flow/floorplan.py` applies through nextpnr's `--pre-place` hook. Each channel takes one half of the die, and small regions hold each SRAM controller by its bank, each capture and pyramid builder by its sensor, the host port and each forwarder by its video bank. The trial placed and routed the netlist of commit 10bd803 with the regions, on seeds 1 and 3 side by side with the static placer, with the same command as `flow/pnr.sh` plus `--pre-place flow/floorplan.py`.

The placement put every constrained cell inside its region, but routing did not converge:

| Figure | Seed 1 | Seed 3 | Without regions (release 1.0, four seeds) |
|---|---|---|---|
| placement estimate, `clk_trk` | 51.76 MHz | 61.89 MHz | 60.1 to 72.4 MHz |
| placement estimate, `cam_a_pclk` | 42.96 MHz | 47.59 MHz | 66.3 to 75.6 MHz |
| placement estimate, `clk_sram` | 85.84 MHz | 84.93 MHz | 107 to 152 MHz |
| routing conflicts left after about 100 min of routing | 94,201 | 80,906 | routed in 37 to 75 min in all |

Both trials were stopped unrouted. The placement picture (`floorplan-first-seed1.png`, regions outlined) shows the cause. The small regions stay partly empty, so the rest of each channel is packed into its half at a higher density than the whole device has, and channel B's half fills evenly to the edge. Each half must also hold its channel's 55 multipliers, and the lower half has only 62 multiplier sites, so channel B's engines cannot spread.

## Second trial

A second table kept the forwarders, record buffers and write FIFO memories inside their channel half and otherwise left the regions as above. On the same netlist, seeds 1 and 3 routed to the end, with every constrained cell inside its region and no hold violation, but every clock but QSPI missed, and routing took about twice as long as without regions:

| Clock | Target | Third run, no regions | Seed 1 | Seed 3 |
|---|---|---|---|---|
| `clk_trk` | 90 MHz | 83.5 to 96.8 MHz | 80.31 MHz | 78.37 MHz |
| `clk_sram` | 150 MHz | 121.4 to 141.2 MHz | 110.34 MHz | 119.67 MHz |
| `cam_a_pclk` | 80 MHz | 89.7 to 103.9 MHz | 66.39 MHz | 69.11 MHz |
| `cam_b_pclk` | 80 MHz | 95.7 to 118.1 MHz | 69.57 MHz | 68.52 MHz |
| run time | | 3,187 to 3,604 s | 6,712 s | 7,538 s |

The static placer keeps every cell in its region only when the regions are disjoint and every logic cell is constrained. Its global stage ignores the regions, so legalisation then moves many cells a long way, which costs wirelength and adds 300 to 900 s of refinement. The worst pixel-clock path of the second trial ran from the settings registers placed by the forwarder to the corner detector at the other edge. HeAP could not place the disjoint regions at all.

## What follows

The regions are not applied in release 1.0: `flow/pnr.sh` places without them, and the release closes timing without them (`release-1.0.md`). A next version must give the channel halves room: regions only for the SRAM controllers, the captures and the forwarders, sized to what they hold, with the rest of the design free, and the address stage group (off in this table) placed along its routes. The trial used the netlist of 10bd803, before the pin registers, so its clock figures are not comparable one for one with the release.

## Not checked

The region check of `flow/floorplan.py` ran on the placed design of a placement-only trial, not on these two seeds, whose routed netlists were never written.
