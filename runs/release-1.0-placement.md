# Release 1.0 crossings by launching cell, units and address stages

These runs read the routed results of release 1.0 (`runs/release-1.0.md`, seeds 1 to 4 in `/var/cache/talus-klt/release-1/build/pnr`) and its netlist. Nothing was placed or routed again for the design. The self-test placed the host probe as `make signoff-selftest` does.

## Crossings judged by their launching cells

The crossing check matched a `bus`, `ram` or `async` line by the launching register or by any named net on the worst path, and the first matching line decided. It also kept one launching register per input and clock, the slowest. A register read across clocks without a synchronizer therefore passed when its path went through a net named after a listed bus, or when a listed register reached the same input more slowly.

The check now walks every launching register of a cross-clock input and judges each path by its launching and capturing cells alone. A cell is known by its register names, its cell name, its RTL file and its instance path with that file. A path that two lines of a different kind or latency match fails. The buffer manager line of `crossings.txt` now names the channel and the file on both sides, so a register of one channel read by the other channel is unlisted. The instance path below the channel is not used there, because synthesis named some buffer manager registers after forwarder nets (`channel_a.forwarder.next_d...`), and a first try with `{channel}\.buffer_manager` left 9 paths per seed unlisted.

The self-test plants `tag_bus_mixed`, a settings bit mixed into the held tag bus after its register and read on the sensor clock. The previous check passes it by the `tag_bus` line:

    bus tag_bus\S*
      vid_a_d_LUT4_Z_5_D_TRELLIS_FF_Q/DI <- reg_block.enable[0], clk_trk -> cam_a_pclk: 1.252 ns of 25.000 ns
    check_crossings: PASS 25 synchronizer inputs and 107 bus inputs within their bounds

The new check fails it, and the full self-test passes in 3 min 14 s:

    selftest: renamed caught: FAIL unlisted crossing: reg_block.enable[0] (clk_trk) -> vid_a_d_LUT4_Z_5_D_TRELLIS_FF_Q/DI (cam_a_pclk), 1.252 ns
    selftest: PASS the clean probe passes and every planted fault is caught

| Seed | Before | After |
|---|---|---|
| 1 | PASS, 126 synchronizer and 533 bus inputs | PASS, 122 synchronizer and 533 bus inputs, 747 launching paths |
| 2 | PASS, 126 and 533 | PASS, 122 and 533, 747 paths |
| 3 | PASS, 126 and 533 | PASS, 122 and 533, 747 paths |
| 4 | PASS, 126 and 533 | PASS, 122 and 533, 747 paths |

The synchronizer count falls by 4 because an input is now counted once. Both stages of the two sensor clock reset synchronizers are released both from the PLL `LOCK` output and from a `clk_trk` register, and were counted once for each. Every launching register of the release design matches the same line as before, and each check takes about 32 s per seed.

## Units

`python3 flow/placement_units.py .../seed1/talus_top_routed.json runs/release-1.0-seed1-units.png` drew `release-1.0-seed1-units.png` (762 x 612, 10 kB) and printed the legend:

    legend: SRAM controller and FIFOs blue, capture brown, pyramid builder orange, corner detector olive, engines red, solver magenta, point table purple, patch fetch teal, buffer manager green, forwarder lime, record buffer pink, host port black, other logic grey; channel A full colour, channel B pale, swatches left to right in this order, channel A above channel B

Tiles are in nextpnr coordinates (x 0 to 126 from the left, y 0 to 95 from the top) on seed 1. Of the 118,204 logic, block RAM and multiplier cells, 5,966 are carry chain cells that nextpnr added without a name and that take the unit of their slice or tile.

| Unit | Channel | Cells | Median tile (x, y) | x, 5th to 95th percentile | y, 5th to 95th percentile |
|---|---|---|---|---|---|
| SRAM controller and FIFOs | A | 1,581 | 18, 4 | 4 to 51 | 2 to 9 |
| SRAM controller and FIFOs | B | 2,041 | 94, 50 | 80 to 104 | 12 to 56 |
| capture | A | 638 | 58, 5 | 22 to 122 | 2 to 9 |
| capture | B | 238 | 117, 56 | 104 to 121 | 51 to 62 |
| pyramid builder | A | 3,187 | 66, 6 | 22 to 118 | 2 to 20 |
| pyramid builder | B | 3,140 | 102, 44 | 89 to 112 | 26 to 53 |
| corner detector | A | 4,325 | 116, 20 | 87 to 124 | 8 to 40 |
| corner detector | B | 4,334 | 115, 66 | 83 to 123 | 56 to 81 |
| engines | A | 38,002 | 33, 30 | 4 to 86 | 8 to 69 |
| engines | B | 38,247 | 56, 76 | 16 to 109 | 53 to 92 |
| solver | A | 3,898 | 88, 23 | 34 to 108 | 3 to 45 |
| solver | B | 3,802 | 80, 44 | 57 to 95 | 29 to 63 |
| point table | A | 2,060 | 99, 17 | 71 to 113 | 8 to 27 |
| point table | B | 1,879 | 107, 69 | 84 to 123 | 60 to 81 |
| patch fetch | A | 2,580 | 35, 7 | 3 to 60 | 2 to 13 |
| patch fetch | B | 2,641 | 99, 64 | 77 to 108 | 56 to 83 |
| buffer manager | A | 1,028 | 114, 29 | 81 to 123 | 25 to 40 |
| buffer manager | B | 1,077 | 118, 53 | 101 to 123 | 42 to 72 |
| forwarder | A | 298 | 112, 24 | 97 to 120 | 17 to 30 |
| forwarder | B | 306 | 120, 53 | 104 to 124 | 47 to 63 |
| record buffer | A | 213 | 113, 21 | 98 to 117 | 17 to 28 |
| record buffer | B | 189 | 121, 51 | 109 to 124 | 45 to 55 |
| host port | | 2,213 | 118, 40 | 107 to 124 | 28 to 49 |

Other logic holds 287 cells, mostly the channel tag registers and synchronizers named at the channel level. Channel A fills the top and the left, and its engines reach down to row 69. Channel B's SRAM controller sits around tile (94, 50), in the middle of the die, although its data pins are on the top edge and its address pins on the bottom edge.

## Address stages

`address_stages.py` on seed 1 gives these hops, each the worst of the 21 bits, with clock-to-out, routing and setup at the maximum SDF figures, against 6.667 ns:

| Channel | Hop | Worst bit | Delay (ns) | Slack (ns) |
|---|---|---|---|---|
| A | `command_addr` to stage 1 | 18 | 1.955 | 4.712 |
| A | stage 1 to stage 2 | 13 | 1.551 | 5.116 |
| A | stage 2 to pin register | 17 | 1.778 | 4.889 |
| B | `command_addr` to stage 1 | 20 | 2.882 | 3.785 |
| B | stage 1 to stage 2 | 19 | 2.604 | 4.063 |
| B | stage 2 to pin register | 4 | 2.412 | 4.255 |

On seeds 2 to 4 the worst hop is channel B's, at 2.845, 2.959 and 3.263 ns. Every hop of every seed is below half the period.

## Not checked

The placement picture and the address hops were not made by `flow/pnr.sh` itself, because no seed was routed again. The scripts were run by hand on the release results with the arguments that `flow/pnr.sh` now passes. The unit of a cell is taken from its name, which synthesis can take from a neighbouring net, so a few cells at unit borders may be drawn in the colour of their neighbour. A tile takes the colour of its largest unit, so a small unit in a shared tile is not seen in the picture, only in the table. The pin registers, PLL and clock buffers are not drawn. No address hop was checked for hold, which nextpnr checks on its own.
