# First full-size place and route

The whole design was synthesized with `make synth` and placed and routed with `flow/pnr.sh build N` on seeds 1 to 4 side by side (nextpnr-ecp5 0.11.1, static placer, one thread each, real pins from `flow/talus.lpf`), from the netlist of commit 42886e3. The summary comes from `python3 flow/signoff/timing_summary.py build 4 --committed 4 --min-seeds 1`. An earlier seed-1 run of commit 1a287c8 is recorded in `runs/signoff-timing.md`.

## Seed 4

| Clock | Target | Achieved | Slack |
|---|---|---|---|
| `cam_a_pclk` | 80.00 MHz | 103.83 MHz | 2.869 ns |
| `cam_b_pclk` | 80.00 MHz | 79.67 MHz | -0.051 ns |
| `clk_sram` | 150.01 MHz | 121.97 MHz | -1.533 ns |
| `clk_trk` | 90.00 MHz | 81.87 MHz | -1.104 ns |
| `qspi_sclk` | 50.00 MHz | 231.75 MHz | 15.685 ns |

No hold violation was reported. The device holds 67,585 of 83,640 `TRELLIS_COMB` (81%), 55,830 flops, 126 of 208 DP16KD, 110 of 156 MULT18X18D and 191 I/O. Placement took 679 s and routing 1,309 s. nextpnr stopped on the failing clocks, so no bitstream was packed. The placement is in `pnr-first-seed4.png` (red darkens with the share of used sites): logic fills the whole device evenly, and no region is left for a floorplan.

The worst path of each failing clock, from the routed report:

| Clock | Logic | Routing | From | To |
|---|---|---|---|---|
| `clk_trk` | 3.70 ns | 8.51 ns | `engines[0].engine.core.step_y` | `small_r` (stop rule) |
| `clk_sram` | 4.80 ns | 3.40 ns | `write_fifo.mem` block RAM output | `sram_a_addr` clock enable |
| `cam_b_pclk` | 3.46 ns | 9.09 ns | `corner_detector.b_s12` | `corner_detector.bb_s13` |
| `cam_a_pclk` | 5.34 ns | 4.29 ns | `record_buffer.mem` block RAM output | `vid_a_d` |

## Cause and next fixes

Every unit closed out of context with a third of margin, but the full device is 81% full of logic and each of these paths has either a block RAM output without a register (4.26 ns clock to output) feeding logic, or a carry chain and several LUT levels spread over a wide area. The fixes that follow from the reports are a register after every block RAM read whose data feeds logic, a pipelined stop rule in the engine (the square of the update and the compare), registered fill levels in the write FIFO, and a register stage on the long corner-detector path. The logic count itself is above the estimate (the engine alone is 5,105 LUT4 against about 3,200), which is what spreads the paths.

| Seed | `clk_trk` | `clk_sram` | `cam_a_pclk` | `cam_b_pclk` | `qspi_sclk` | Result |
|---|---|---|---|---|---|---|
| 1 | | | | | | still routing at the time of this record |
| 2 | | | | | | still routing at the time of this record |
| 3 | 81.17 MHz | 108.03 MHz | 99.42 MHz | 99.33 MHz | 215.70 MHz | fails `clk_trk` and `clk_sram`, 2,587 s |
| 4 | 81.87 MHz | 121.97 MHz | 103.83 MHz | 79.67 MHz | 231.75 MHz | fails `clk_trk`, `clk_sram` and `cam_b_pclk` |

On seed 3 the worst `clk_sram` path runs from the read-pointer synchronizer of the response FIFO through its fill arithmetic (2.95 ns logic, 6.31 ns routing), and both sensor clocks are limited by the record RAM output into `vid_*_d` (5.34 ns logic, 4.72 ns routing), which the forwarder now registers. Seed 3's placement is in `pnr-first-seed3.png`.
