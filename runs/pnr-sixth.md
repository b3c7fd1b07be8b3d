# Sixth full-size run: record format 2 with the clk_trk reset copies

The netlist of commit e4d2da3 carries the residual sum and iteration count of record format 2 (a sixth registered multiplier per engine, the point table's own 512 x 20 table), 10 `clk_trk` reset copy flops per channel with four `clk_sram` copies that now stay apart, the registered idle flag of the patch fetch, and engine loop variables declared in their blocks, so the synthesis log has no conflicting drivers. The four seeds ran side by side with `flow/pnr.sh` (static placer, real pins, no floorplan, no allow-fail option) while a floorplan trial and CI shared the machine.

    timing_summary: PASS seeds 1 2 3 4 meet every clock

## Timing against release 1.0

| Clock | Target | 1.0 seed 1 | 1.0 seeds 2, 3, 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 100.59 | 82.70, 87.94, 92.75 | 92.60 | 92.40 | 93.19 | 98.56 |
| `clk_sram` | 150.01 MHz | 161.34 | 150.97, 180.38, 171.44 | 167.00 | 167.64 | 198.02 | 182.65 |
| `cam_a_pclk` | 80.00 MHz | 87.71 | 88.75, 92.98, 94.87 | 92.38 | 90.79 | 98.37 | 89.73 |
| `cam_b_pclk` | 80.00 MHz | 93.55 | 89.61, 82.64, 86.97 | 100.29 | 92.36 | 92.98 | 85.30 |
| `qspi_sclk` | 50.00 MHz | 173.61 | 189.07, 165.73, 186.95 | 174.22 | 183.22 | 175.07 | 174.79 |
| hold violations | | 0 | 0, 0, 0 | 0 | 0 | 0 | 0 |
| run time | | 3,001 s | 3,541, 4,465, 2,223 s | 2,825 s | 3,246 s | 2,760 s | 2,621 s |

Every seed meets every clock, where release 1.0 met on two of four. All four packed their bitstreams, and the I/O register check and the address stage check passed on each. The `clk_trk` reset is off every worst path.

| Cells | Release 1.0 | This run | Growth |
|---|---|---|---|
| `TRELLIS_COMB` | 65,224 (77%) | 67,087 (80%) | +2.9% |
| `TRELLIS_FF` | 52,596 | 54,664 | +3.9% |
| `DP16KD` | 126 | 128 | +2 |
| `MULT18X18D` | 110 | 118 | +8 |

## Worst paths

| Seed | Clock | Worst path | Logic | Routing |
|---|---|---|---|---|
| 1 | `clk_trk` | channel B's `HUBER_K` setting in the buffer manager to engine 1's `psi` register, 102 tiles | 1.65 ns | 9.14 ns |
| 2 | `clk_trk` | the same setting to the same engine | 1.84 ns | 8.99 ns |
| 3 | `clk_trk` | the same setting to the same engine | 1.48 ns | 9.26 ns |
| 4 | `clk_trk` | a multiplier input register to its product logic in engine 1 of channel B | 1.65 ns | 8.49 ns |
| 1 | `cam_a_pclk` | capture `pix_x` to the pyramid builder's packer | 2.21 ns | 8.61 ns |
| 1 | `cam_b_pclk` | `FV` I/O register to the capture, over 104 tiles | 2.40 ns | 7.57 ns |
| 1 | `clk_sram` | `sram_ctrl.write_recent` to the burst address enable | 1.12 ns | 4.87 ns |

The `clk_trk` margin is 2.7% to 3.5% on seeds 1 to 3, set by the tracking settings. The buffer manager holds the settings of the next batch beside the right-hand edge, and each engine reads them across the die. A register copy of the settings per engine would remove that path, because the settings change only between batches. It was not made, so that the release netlist stays the one placed here.

The routed crossing check passed on all four seeds:

    check_crossings: PASS 122 synchronizer inputs and 533 bus inputs, 747 launching paths, within their bounds

## Not checked here

The netlist simulations and the rate runs were not run on this netlist in this record. They run in the release.
