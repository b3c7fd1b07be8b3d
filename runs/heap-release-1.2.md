# HeAP placer on the release 1.2 netlist

The release places with nextpnr's static placer. HeAP, its analytic placer, had not placed this design without regions, so it ran on the release 1.2 netlist (SHA-256 `ba6a604a...`) on seeds 1 to 4, side by side on one core each, with `PLACER=heap bash flow/pnr.sh` and nothing else changed: real pins, router1, no allow-fail option, HeAP's default settings. The static figures are those of the release 1.2 run (`release-1.2.md`) on the same netlist.

## Results

| | static seed 1 | HeAP seed 1 | static seed 2 | HeAP seed 2 | static seed 3 | HeAP seed 3 | static seed 4 | HeAP seed 4 |
|---|---|---|---|---|---|---|---|---|
| wirelength after placement | 660,502 | 671,135 | 613,852 | 664,556 | 599,279 | 669,874 | 630,926 | 665,521 |
| placement estimate `clk_trk` | 62.06 | 71.46 | 70.53 | 85.93 | 60.43 | 88.72 | 63.83 | 69.02 |
| placement estimate `clk_sram` | 150.76 | 133.42 | 129.05 | 102.74 | 130.07 | 106.12 | 136.71 | 152.18 |
| router1 time | 2,289 s | 3,980 s | 2,158 s | 2,572 s | stopped | 2,800 s | 1,738 s | 3,184 s |
| routed `clk_trk` (90) | 94.38 | 90.69 | 101.93 | 110.23 | | 111.40 | 91.69 | 94.23 |
| routed `clk_sram` (150.01) | 198.02 | 173.10 | 181.88 | **148.15** | | **147.12** | 175.10 | 181.39 |
| routed `cam_a_pclk` (80) | 88.27 | 84.29 | 96.62 | 86.45 | | 84.02 | 94.83 | 83.13 |
| routed `cam_b_pclk` (80) | 97.48 | 82.80 | 88.73 | 92.55 | | 93.44 | 87.87 | 100.96 |
| routed `qspi_sclk` (50) | 197.59 | 111.00 | 186.01 | 108.41 | | 107.53 | 179.66 | 104.81 |
| hold violations | 0 | 0 | 0 | 0 | | 0 | 0 | 0 |
| whole run | 3,674 s | 5,508 s | 3,598 s | 3,730 s | 3,481 s | 4,302 s | 3,407 s | 4,575 s |
| result | met | met | met | fails `clk_sram` | not routed | fails `clk_sram` | met | met |

Wirelength is the half-perimeter figure of the last refinement line of the placer, and the estimates are nextpnr's timing report after placement. router1 prints no congestion map, so the remaining arcs stand in for congestion: every HeAP seed fell below 1,000 arcs and finished, and the arcs-processed router watch (`router-watch.md`) would have stopped none of them (its slowest 10,000-arc window fell 3.6 to 6.1 times the bar).

HeAP routed all four seeds, seed 3 included, which the static placer has not routed on any netlist since release 1.1. It put channel A in the left half of the device and channel B in the right half (`heap-release-1.2-seed3-units.png`), where the static placer stacks them. Its `clk_trk` is 8 to 10 MHz higher on seeds 2 and 3. The engines are not more compact, though: the middle 80% of an engine's cells span 27 to 51 columns and 50 to 70 rows under HeAP (seeds 1 and 3), against 43 to 75 columns and 22 to 43 rows under the static placer (seed 1).

HeAP's losses are in the small units. Seeds 2 and 3 miss `clk_sram` by 0.07 and 0.12 ns, on the same path in channel B's SRAM controller, from `write_recent` through `read_go` and the burst start to the burst address enables, with nets of 27 to 34 tiles inside one small unit:

    clk_sram: 1.12 ns logic, 5.68 ns routing
      from channel_b.sram_ctrl.write_recent_TRELLIS_FF_Q.Q
      to   channel_b.sram_ctrl.read_go_LUT4_D_C_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q_2.CE

`qspi_sclk` drops from 179.66 to 197.59 MHz to 104.81 to 111.00 MHz, and the sensor clocks lose up to 14.7 MHz on some seeds and gain on others, all still above their targets.

## Decision

HeAP is not adopted. It routes more seeds, but two of its four seeds miss `clk_sram`, so fewer seeds meet every clock (two against three), and on every seed that both placers routed it is worse on `qspi_sclk` and `cam_a_pclk`, and on seeds 1 and 2 on `clk_sram`. No HeAP option was tried. The first reports point at placement inside the SRAM controller, a 150 MHz unit of about 1,600 cells that HeAP spreads, and none of the HeAP options (`--placer-heap-alpha`, `-beta`, `-critexp`, `-timingweight`) acts on one unit, so a second run could only sweep them. The SRAM controller path is a candidate for an RTL change if HeAP is tried again, because its burst address enable can be taken from `read_go` and a start term that does not pass through `read_go`.

## Not checked

Only router1 was used with HeAP, and no seed was placed with regions. The HeAP run ran beside the trial of the registered fetch handshake and helper simulations, so its run times are not comparable one to one with the release 1.2 times.
