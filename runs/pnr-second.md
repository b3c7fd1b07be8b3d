# Second full-size place and route

The second run took the timing changes that followed the first one (`runs/pnr-first.md`, `runs/timing-engine.md`, `runs/timing-memory.md`): registered block RAM outputs in the write FIFO and the forwarder, a pipelined stop rule and solver grant in the engines, registered FIFO levels and flags, and registered selects in the fetch unit, buffer manager and point table. The netlist of commit f9a6e70 was placed and routed with `flow/pnr.sh build N` on seeds 1 to 4 side by side. Seeds 1 and 2 finished. Seeds 3 and 4 were stopped while routing, to start the next run.

    python3 flow/signoff/timing_summary.py build 1 2 --committed 1 --min-seeds 1

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_trk` | 90.00 MHz | 100.43 MHz | 91.35 MHz |
| `clk_sram` | 150.01 MHz | 135.50 MHz | 143.76 MHz |
| `cam_a_pclk` | 80.00 MHz | 98.68 MHz | 108.80 MHz |
| `cam_b_pclk` | 80.00 MHz | 97.53 MHz | 111.22 MHz |
| `qspi_sclk` | 50.00 MHz | 241.96 MHz | 248.76 MHz |
| run time | | 2,196 s | 2,242 s |

No hold violation was reported on either seed. The logic fell from 67,585 to 64,907 `TRELLIS_COMB` (78% of the device), with 57,626 flops, 126 DP16KD and 110 MULT18X18D. Against the first run, `clk_trk` went from 81.9 to 100.4 MHz and both sensor clocks now pass on both seeds. Only `clk_sram` fails. The placement of seed 1 is in `pnr-second-seed1.png`.

| Seed | Worst `clk_sram` path | Logic | Routing |
|---|---|---|---|
| 1 | `reset_ctrl.sram_reset` synchronizer to the reset of `channel_a.sram_ctrl.queue_rd` | 0.86 ns | 6.52 ns |
| 2 | `channel_b.sram_ctrl.write_recent` through `read_go` and the request FIFO pop to the burst registers | 1.29 ns | 5.66 ns |

Both are long routes on short logic. The first is the one SRAM reset net that reaches every `clk_sram` flop of both channels across the die. The second runs through the read logic of the request FIFO into the arbiter. The fix for the next run gives each channel its own `clk_sram` and `clk_trk` reset synchronizers, so every reset net starts next to the flops it resets, and pops the request FIFO into a staging register on a registered flag, so the FIFO's read logic leaves the arbiter path. `basic`, `cutoff_early` and the memory unit tests pass after the change.

The next worst paths on `clk_trk` (about 9 ns of routing each) run from the batch settings of the buffer manager into the engines' Huber stage, and from the fetch unit's issue logic into the engines' registers. They pass with little margin and are the next candidates for a register stage at the channel level.
