# Third full-size place and route

The third run took the netlist of commit 291c7fc, which stages one SRAM read request in a register and adds a `clk_sram` and a `clk_trk` reset synchronizer in each channel (`runs/pnr-second.md`). It was placed and routed with `flow/pnr.sh build N` on seeds 1 to 4 side by side while CI ran on the same machine, so routing took longer than before. All four seeds finished, seed 1 last.

    python3 flow/signoff/timing_summary.py build 1 2 3 4 --committed 1 --min-seeds 1

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 83.47 MHz | 84.12 MHz | 92.05 MHz | 96.79 MHz |
| `clk_sram` | 150.01 MHz | 121.39 MHz | 132.19 MHz | 141.16 MHz | 133.51 MHz |
| `cam_a_pclk` | 80.00 MHz | 103.94 MHz | 89.65 MHz | 100.05 MHz | 98.58 MHz |
| `cam_b_pclk` | 80.00 MHz | 95.66 MHz | 100.18 MHz | 104.25 MHz | 118.08 MHz |
| `qspi_sclk` | 50.00 MHz | 209.12 MHz | 227.53 MHz | 191.09 MHz | 216.17 MHz |
| run time | | 3,604 s | 3,187 s | 3,268 s | 3,301 s |

No hold violation was reported on any seed. The logic is 64,917 `TRELLIS_COMB`. `clk_trk` met on seeds 3 and 4 and missed on seeds 1 and 2, and `clk_sram` still fails on every seed, so the fix did not gain on `clk_sram`, and the seed spread on `clk_trk` (83 to 97 MHz) is wider than the change between the runs. The placement of seed 3 is in `pnr-third-seed3.png`.

| Seed | Worst `clk_sram` path | Logic | Routing |
|---|---|---|---|
| 1 | `channel_a.sram_ctrl.write_recent` through `read_go` to the burst registers | 1.12 ns | 7.12 ns |
| 2 | `channel_b.sram_channel_reset` to the reset of the `sram_b_addr` pin register | 0.86 ns | 6.70 ns |
| 3 | `channel_b.sram_channel_reset` to the reset of `channel_a.sram_ctrl.queue_rd` | 0.86 ns | 6.22 ns |
| 4 | write FIFO block RAM output to its `head` register | 4.26 ns | 3.23 ns |

Seed 3 shows why: channel B's new reset synchronizer drives channel A's flops. The two synchronizers of the channels have the same inputs, so synthesis merged them into one, and the reset net again spans both channels. The next fix keeps the channel synchronizers apart (a keep attribute, or a different input per channel) and leaves the reset off flops that do not need it, such as the pin and data registers. The other remaining path is the 4.26 ns clock to output of the write FIFO block RAM, which only the block RAM's own output register removes, and yosys does not infer that register for the ECP5.

The worst `clk_trk` paths are now inside the engine datapath (`mj_b` to `mj_p`, 3.46 ns logic and 7.4 to 8.4 ns routing) from the point table's candidate stage into its result RAM address, and on seed 1 inside the solver (`xl` to `p_lh`, 3.46 ns logic and 8.52 ns routing).
