# Place and route and routed crossings of talus_top

The first full-size placement ran on a clean export of commit `1a287c8`, synthesized with `flow/synth.ys` and placed with `flow/pnr.sh build 1` (nextpnr-ecp5 0.11.1, static placer, one thread). The sign-off scripts were those of `95dea32`.

```
python3 flow/signoff/timing_summary.py build 1 --min-seeds 1
python3 flow/signoff/check_crossings.py --sdf build/pnr/seed1/talus_top.sdf --log build/pnr/seed1/nextpnr.log \
    --netlist build/synth/talus_top.json --rules flow/signoff/crossings.txt
```

## Timing of seed 1

| Clock | Target | Achieved | Setup slack |
|---|---|---|---|
| `cam_a_pclk` | 80.00 MHz | 101.98 MHz | 2.694 ns |
| `cam_b_pclk` | 80.00 MHz | 103.78 MHz | 2.864 ns |
| `clk_sram` | 150.01 MHz | 106.62 MHz | -2.713 ns |
| `clk_trk` | 90.00 MHz | 75.56 MHz | -2.123 ns |
| `qspi_sclk` | 50.00 MHz | 176.30 MHz | 14.328 ns |

```
ERROR: Max frequency for clock                 '$glbnet$clk_sram': 106.62 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock                  '$glbnet$clk_trk': 75.56 MHz (FAIL at 90.00 MHz)
pnr: seed 1 finished in 2329 s with status 1
timing_summary: FAIL the committed seed 1 fails its checks
```

No hold violation was reported. Synthesis gives 62,109 LUT4s (39,281 logic, 21,880 carry), 56,053 flops, 126 DP16KD, 110 MULT18X18D and 191 I/O. After packing the design uses 68,489 of 83,640 `TRELLIS_COMB`. Placement took 552 s and routing 1,185 s, 2,329 s in all. No bitstream was packed, because `flow/pnr.sh` stops when nextpnr fails.

The worst `clk_sram` path runs from the `rd_gray_w1` synchronizer of `channel_b.response_fifo` through the fill arithmetic of the FIFO and `count_next` of `sram_ctrl` (9.4 ns). The worst `clk_trk` path runs from `step_x` to `small_r` in `channel_a.engines[1].engine.core` (13.2 ns). Both belong to the RTL, and the image does not close on this seed.

Seed 2 was started on the same netlist and stopped after 52 minutes, with 58,373 arcs still to route after 1,940 s of routing, because the session ended. Seeds 3 and 4 were not run, because the session ran at most three heavy processes. The release bar (seed 1 and one other) is therefore neither met nor fully measured.

## Routed crossings of seed 1

The first run failed with 46 unlisted crossings, all from buffer manager registers into the forwarder and the record buffer address. Synthesis had left those registers and their readers without any name from the RTL (`channel_a.buffer_manager.batch_error_LUT4_B_Z_..._TRELLIS_FF_Q`, source `rtl/memory/buffer_manager.v:288`), so no line of the list could name them. The check now also matches a held bus by any named net on its path, or by the RTL file of its source register with the readers limited to the forwarder, `ram_2c` and the channel.

```
check_crossings: clk_sram_rd lags clk_sram by 4.444 ns, so the transfer has 2.222 ns
phase channel_b\.sram_ctrl\.dq_capture\S*
  channel_b.sram_ctrl.dq_read[0]/M <- channel_b.sram_ctrl.dq_capture[0], clk_sram_rd -> clk_sram: 1.533 ns of 2.222 ns
check_crossings: PASS 126 synchronizer inputs and 605 bus inputs within their bounds
```

| Crossing | Worst routed delay | Bound |
|---|---|---|
| pulse and bit synchronizers into `clk_trk` | 1.22 ns (`channel_b.block_end_sync`) | 11.111 ns |
| toggles into the sensor clocks | 1.375 ns (`channel_a.tag_toggle_sync`) | 12.500 ns |
| FIFO pointers | 1.473 ns (`channel_a.request_fifo.wr_gray_r1`) | 6.667 ns |
| reset synchronizers | 4.019 ns (PLL lock into `reset_ctrl.sram_reset`) | 6.667 ns |
| settings tag | 2.112 ns | 25.000 ns |
| block descriptor | 4.508 ns (`blk_half` into the record buffer address) | 25.000 ns |
| SRAM read transfer, `clk_sram_rd` to `clk_sram` | 1.533 ns | 2.222 ns |
| response FIFO data through LUT RAM | 2.071 ns | 22.222 ns |
| QSPI command and answer | 1.854 ns | 22.222 ns |

The write FIFOs, candidate tables and record buffers cross inside their block RAMs. With the `blk_toggle_sync` line removed from the list, the same run fails:

```
FAIL unlisted crossing: channel_a.blk_toggle (clk_trk) -> channel_a.blk_toggle_sync.stages[0]/M (cam_a_pclk), 0.960 ns
check_crossings: FAIL 2 problems, first: unlisted crossing channel_a.blk_toggle (clk_trk) -> ...
```

The SRAM read transfer has the least margin, 0.69 ns. Its window follows `READ_PHASE_STEPS`, which is 16 in this commit and 2 in the working tree at the time of writing (6.111 ns).

## Hazard met

A clean export carries the committed `build` link to `/var/cache/talus-klt/build`, so the first synthesis of the export wrote into the shared `build/synth`. It was stopped within a minute, its two files and the folder it had created were removed, and the export got a `build` folder of its own.
