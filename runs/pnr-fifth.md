# Fifth full-size place and route

The fifth run took the netlist of commit 57fc563, which adds to the fourth run (`runs/pnr-fourth.md`) the SRAM controller's request, burst and command data without reset and the merged tracking changes of the time (the point table's late offer write and the sized expressions). No floorplan was applied. It was placed and routed with `flow/pnr.sh /var/cache/talus-klt/run5 N` on seeds 1 to 4 side by side, from a copy of the netlist outside the checkout, while the fourth run, a floorplan trial and several simulations shared the machine.

    python3 flow/signoff/timing_summary.py /var/cache/talus-klt/run5 1 2 3 4 --committed 1

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 95.64 MHz | 94.54 MHz | 90.29 MHz | 101.88 MHz |
| `clk_sram` | 150.01 MHz | 152.07 MHz | 174.70 MHz | 151.19 MHz | 144.43 MHz |
| `cam_a_pclk` | 80.00 MHz | 91.04 MHz | 95.14 MHz | 90.87 MHz | 74.13 MHz |
| `cam_b_pclk` | 80.00 MHz | 84.99 MHz | 82.64 MHz | 97.12 MHz | 93.48 MHz |
| `qspi_sclk` | 50.00 MHz | 168.27 MHz | 178.64 MHz | 168.66 MHz | 201.33 MHz |
| run time | | 2,706 s | 4,968 s | 2,234 s | 2,589 s |

```
timing_summary: PASS seeds 1 2 3 meet every clock
```

Seeds 1, 2 and 3 met every clock with no hold violation and packed their bitstreams, and the routed crossing check passed on each (126 synchronizer and 533 bus inputs within their bounds). Seed 4 missed `clk_sram` at 144.43 MHz and `cam_a_pclk` at 74.13 MHz. The logic is 65,216 `TRELLIS_COMB` (78%).

| Seed | Clock | Worst path | Logic | Routing |
|---|---|---|---|---|
| 1 | `clk_sram` | channel A's `clk_sram` reset synchronizer to the reset of a request FIFO pointer | 0.86 ns | 5.71 ns |
| 3 | `clk_sram` | the same synchronizer to the reset of `sram_ctrl.queue_wr` | 0.86 ns | 5.75 ns |
| 4 | `clk_sram` | the same synchronizer to a `sram_ctrl` flop reset | 0.86 ns | 6.06 ns |
| 4 | `cam_a_pclk` | the settings width register, placed by the video pins, through the corner detector's row compare, 80 tiles | 2.25 ns | 11.24 ns |
| 2 | `clk_trk` | inside one engine's window sequencer | 1.12 ns | 9.46 ns |

The channel reset is the worst `clk_sram` path on every seed. One flop still drove about 270 flop resets of the controller and its FIFOs, and in seeds 1 to 3 this run also still had the inverter LUT in front of them that commit 109c430 removed.

## Fixes that followed

- Four kept reset copy flops in each channel, released together one cycle after the synchronizer, drive the controller, the request FIFO, the response FIFO and the frame marker pulse apart, so each reset net stays within its block (commit d7af26d). The channel's `clk_sram` reset now reaches 147 flops through the copies, down from 387 before the controller change.
- The forwarder has its own kept copy of the settings width, loaded on the same cycle as the others, so the corner detector's copy can stay by the sensor pins (commit d7af26d).

## Not checked

The machine was shared, and seed 2 took twice as long to route as the others. The placement of seed 2 is in `pnr-fifth-seed2.png`.
