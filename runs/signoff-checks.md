# Sign-off checks on the host probe

The timing summary and the crossing check were brought up on `tb/signoff/host_probe.v`, placed with the options of `flow/pnr.sh` and the design's own pins, because `rtl/memory/buffer_manager.v` has not landed and `talus_top` does not yet elaborate. nextpnr-ecp5 0.11.1, yosys 0.69.

```
bash flow/signoff/selftest.sh
```

## Clean probe, four seeds

| Seed | cam_a_pclk | clk_sram | clk_trk | qspi_sclk | Worst setup slack | Hold | Run time |
|---|---|---|---|---|---|---|---|
| 1 | 190.15 MHz | 241.20 MHz | 156.32 MHz | 203.29 MHz | 2.520 ns | 0 | 23 s |
| 2 | 197.28 MHz | 245.46 MHz | 169.15 MHz | 232.67 MHz | 2.592 ns | 0 | 21 s |
| 3 | 197.47 MHz | 258.40 MHz | 171.70 MHz | 233.10 MHz | 2.796 ns | 0 | 23 s |
| 4 | 185.19 MHz | 275.18 MHz | 162.18 MHz | 234.63 MHz | 3.032 ns | 0 | 19 s |

The probe uses 700 LUT4s and 840 flops. The crossing check found 25 synchronizer inputs and 107 bus inputs, the worst synchronizer input at 0.99 ns (a FIFO pointer bit, bound 6.667 ns) and the PLL lock into the `STATUS` read at 4.1 ns.

```
check_crossings: clk_sram_rd lags clk_sram by 4.444 ns, so the transfer has 2.222 ns
sync frame_start_sync\.stages\S*
  frame_start_sync.stages[0]/M <- frame_start_sync.src_toggle, cam_a_pclk -> clk_trk: 0.941 ns of 11.111 ns
timing_summary: PASS seeds 1 2 3 4 meet every clock
```

## Planted faults

| Planted fault | Caught by |
|---|---|
| `qspi_sclk` at 400 MHz, real run | `FAIL qspi_sclk reaches 203.29 MHz of 400.00 MHz`, and `flow/pnr.sh` status 1 |
| hold violation line in seed 1 | `FAIL 1 hold violations` |
| routing cut from seeds 2 to 4 | `FAIL routing did not complete`, then `no seed other than 1` |
| `report.json` of seed 1 removed, `Mhz` in seed 2 | `FAIL no .../report.json`, `FAIL unparsed line: ...` |
| `vid_a_lv` XORed with a settings bit | `FAIL unlisted crossing: reg_block.enable[0] (clk_trk) -> vid_a_lv/DI (cam_a_pclk), 1.073 ns` |
| `frame_error_sync` replaced by a wire | `FAIL not found`, and the bare path reported as unlisted |
| route into `frame_start_sync` at 12 ns | `12.395 ns of 11.111 ns  FAIL` |
| garbled `INTERCONNECT` line | `FAIL ...:13: unparsed interconnect` |
| rules without synchronizers | `FAIL no synchronizer found` with 25 unlisted crossings |

Seed 4 of an early run was read while nextpnr was still routing it, and the summary failed it with `routing did not complete` instead of reading the placement estimate.

## Decisions

The first crossing run on the probe failed with 128 problems, and they were real: the probe itself read settings registers in `clk_sram` and the sensor clock without a handshake. The probe was changed to carry them on its held tag bus, which is what the design does.

The same run showed that synthesis renames many capturing registers after the logic in front of them (`tag_p[3]` became `vid_a_d_LUT4_Z_10_D_TRELLIS_FF_Q`, and a `read_shift` bit became `qspi_slave.answer_sync_LUT4_D_Z_..._TRELLIS_FF_Q`). Matching buses by their capturing register would have accepted that `read_shift` bit as a synchronizer stage. Synchronizers are therefore matched by the stage that receives the crossing, whose names survive, and buses by the register that launches them.

nextpnr prints a hold line only when it finds a violation, and `report.json` carries no hold figure, so the summary counts zero only in a log whose routed analysis it has read.

## Found in the RTL

* `qspi_slave.answer_sync` has no `async_reg` attribute, unlike every other synchronizer.
* `reg_block` reads `pll_locked` straight into the `STATUS` read data. It is listed as an `async` crossing, because `LOCK` is high whenever `clk_trk` logic is out of reset.
* `rtl/common/async_fifo.v` used `rd_gray` before its declaration, which Icarus rejects (`Unable to bind wire/reg/memory 'rd_gray'`). A fix is in the working tree.

## Not yet run

Neither check has run on `talus_top`, and `flow/signoff/crossings.txt` has not been matched against the full design.
