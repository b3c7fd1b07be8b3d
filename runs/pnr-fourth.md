# Fourth full-size place and route

The fourth run took the netlist of merge commit bb5f40e, which brings in three changes made after the third run (`runs/pnr-third.md`):

- every registered pin in the IOLOGIC of its PIO, the SRAM read capture on `clk_sram` with the SRAM clock forwarded from a leading PLL output, the sensor inputs through a 72-tap `DELAYG`, and two fabric stages on every SRAM output,
- the write FIFO read through the DP16KD output register, and each channel's reset synchronizers kept apart,
- the tracking multipliers with their input and output registers inside the MULT18X18D.

No floorplan was applied. It was placed and routed with `make seeds` (`flow/pnr.sh build N`, static placer) on seeds 1 to 4 side by side, while other simulations and a second place and route shared the machine.

| Clock | Target | Third run, best seed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 96.79 MHz | 98.80 MHz | not routed | 89.06 MHz | 93.08 MHz |
| `clk_sram` | 150.01 MHz | 141.16 MHz | 161.81 MHz | not routed | 168.72 MHz | 121.21 MHz |
| `cam_a_pclk` | 80.00 MHz | 104.25 MHz | 88.03 MHz | not routed | 96.86 MHz | 90.55 MHz |
| `cam_b_pclk` | 80.00 MHz | 118.08 MHz | 91.14 MHz | not routed | 96.05 MHz | 87.99 MHz |
| `qspi_sclk` | 50.00 MHz | 227.53 MHz | 181.55 MHz | not routed | 171.44 MHz | 174.22 MHz |
| run time | | | 2,466 s | stopped at 5,190 s | 2,568 s | 2,850 s |

Seed 1 met every clock with no hold violation, packed its bitstream, and its routed design passed the I/O register check (185 I/O logic cells, every listed pin register in its cell) and the crossing check (126 synchronizer and 533 bus inputs within their bounds, after the crossing list was reordered, see below). It is the first seed of any run to meet `clk_sram`. The logic is 65,292 `TRELLIS_COMB` (78%) and 52,590 flops.

```
Info: Max frequency for clock                 '$glbnet$clk_sram': 161.81 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                  '$glbnet$clk_trk': 98.80 MHz (PASS at 90.00 MHz)
```

Seed 3 missed `clk_trk` by 0.1 ns, and seed 4 missed `clk_sram` on the channel reset net. Their worst paths (`flow/critical_paths.py`):

| Seed | Clock | Path | Logic | Routing |
|---|---|---|---|---|
| 3 | `clk_trk` | `point_table.engine_abort` to an engine's patch state, 85 tiles on the abort net | 1.65 ns | 9.57 ns |
| 4 | `clk_sram` | `channel_a.sram_channel_reset` last stage to an inverter LUT 110 tiles away, then to the flop resets | 0.86 ns | 7.39 ns |
| 4 | `clk_trk` | patch fetch grant to the point table state | 1.65 ns | 9.09 ns |
| 1, 3, 4 | `cam_*_pclk` | sensor `FV` or `LV` I/O register to the capture logic, 110 to 136 tiles | 2.2 to 2.5 ns | 8.1 to 8.9 ns |

The sensor paths pass, but they show the capture logic placed across the die from its pins, which only the floorplan settles.

## Fixes that followed

- The reset synchronizer now holds the active-high reset in its stages, so synthesis folds the inversion and the last stage drives the flop resets without a LUT (commit 109c430).
- The SRAM controller's request, burst and command data lost their reset, 127 flops of each channel's `clk_sram` reset net (commit 57fc563).
- The PLL lock line of `flow/signoff/crossings.txt` moved to the top, because the lock reached the QSPI answer register through LUTs whose output nets carry a write FIFO name, so the write FIFO's RAM line matched first and the check failed with the lock unmatched (commit 4dbae73).

## Not checked

Seed 2 was still routing after 5,190 s, with about 34,000 routing conflicts left and falling slowly, and was stopped to free the machine for the release run, so it gives no figure. Hold was not reported as violated on any finished seed, and nextpnr gives no hold figure when there is none. The crossing check ran on seed 1 only. No floorplan was applied, so the stage registers on the SRAM address paths were placed where the placer put them.

The placement of seed 1 is in `pnr-fourth-seed1.png`.
