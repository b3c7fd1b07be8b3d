# Seventh full-size run: the reset gate and the abort copies

The netlist of commit 5004812 differs from release 1.1 in two places: the pulse synchronizers no longer gate their output with the destination reset, and the point table drives `engine_abort` from one flop per engine and one for the fetch unit. The four seeds ran side by side with `make seeds` (static placer, real pins, no floorplan, no allow-fail option) while router2 ran on the release 1.1 netlist (`router2-release-1.1.md`) and other checks shared the machine.

    timing_summary: PASS seeds 1 2 meet every clock

## Timing against release 1.1

| Clock | Target | 1.1 seed 1 | 1.1 seeds 2, 4 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 96.74 | 97.32, 93.95 | 107.16 | 98.37 |
| `clk_sram` | 150.01 MHz | 200.80 | 193.16, 198.10 | 206.40 | 178.76 |
| `cam_a_pclk` | 80.00 MHz | 99.26 | 92.68, 90.04 | 87.05 | 82.39 |
| `cam_b_pclk` | 80.00 MHz | 86.14 | 89.14, 89.85 | 89.39 | 98.81 |
| `qspi_sclk` | 50.00 MHz | 196.62 | 175.13, 202.43 | 192.27 | 166.61 |
| hold violations | | 0 | 0, 0 | 0 | 0 |
| run time | | 5,994 s | 3,652, 3,708 s | 4,031 s | 4,752 s |

Seeds 3 and 4 were stopped by the router watch:

    FAIL stopped: router stopped converging: 31935 arcs remain after 3672 s of routing (iteration 530000), against 32272 at 2760 s, less than 2% fewer in 900 s
    FAIL stopped: router stopped converging: 163771 arcs remain after 1823 s of routing (iteration 184000), against 163348 at 923 s, less than 2% fewer in 900 s

On release 1.1 seed 4 routed and seed 3 did not. The change of two small nets moved the non-converging placement to another seed, so convergence is decided by the whole placement, not by the two changed units.

## Worst paths

Seed 1's `clk_trk` path no longer starts at a reset copy. It runs from `frame_start_sync.toggle_seen` through eleven LUT levels of the buffer manager's event priority logic into the enable of a settings tag flop, 9.33 ns with 7.14 ns of routing, all within columns 117 to 122. Seed 2's path ran from the buffer manager's `set_huber_k` register across the channel to engine 3's Huber test:

    Info:   clk-to-q  0.40  0.40 Source channel_b.buffer_manager.pend_huber_k_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:    routing  3.89  4.28 Net channel_b.buffer_manager.pend_huber_k_TRELLIS_FF_DI_Q[2] (104,39) -> (48,72)
    ...
    Info:      setup  0.00  10.17 Source channel_b.engines[3].engine.core.datapath.psi_11_TRELLIS_FF_Q_12.DI
    Info: 1.48 ns logic, 8.69 ns routing

The settings change only at a batch start, while every engine is idle, so each engine now keeps a registered copy of the settings it reads (commit 7747dfe). Seed 2's `cam_a_pclk` path runs from the sensor clock copy of the settings tag (`tag_height_r`) 2.73 ns across to the corner detector's region test, with 0.36 ns of slack; it was not changed.

## Not checked

The crossing check was not run on these seeds, and no netlist simulation used this netlist. `pnr-seventh-seed1-units.png` shows the units of seed 1 as `flow/placement_units.py` drew them.
