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

## What follows

The regions are not applied in release 1.0: `flow/pnr.sh` places without them, and the release closes timing without them (`release-1.0.md`). A next version must give the channel halves room: regions only for the SRAM controllers, the captures and the forwarders, sized to what they hold, with the rest of the design free, and the address stage group (off in this table) placed along its routes. The trial used the netlist of 10bd803, before the pin registers, so its clock figures are not comparable one for one with the release.

## Not checked

The region check of `flow/floorplan.py` ran on the placed design of a placement-only trial, not on these two seeds, whose routed netlists were never written.
