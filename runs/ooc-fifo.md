# Write FIFO read side out of context

The third full-size run missed `clk_sram` on every seed, and on seed 4 the worst path was the write FIFO's block RAM output into its `head` register (4.26 ns clock-to-output of the DP16KD without its output register, `runs/pnr-third.md`). The FIFO now reads through the DP16KD's own registers. The read latch (CEB on `fetch`) takes the place of the fabric `stage` register, and the output register (`REGMODE_B = "OUTREG"`, OCEB on `head_load`) takes the place of `head`, so the FIFO still holds 514 words and its flags are unchanged. Yosys does not infer the output register for the ECP5, so `fifo_ram` in `rtl/common/async_fifo.v` places two 512 x 36 DP16KD by hand under `SYNTHESIS` and keeps a behavioural body with the same two registers for simulation.

## What was run

You can repeat the run with `tb/unit/common/ooc.sh` (set `SEED` and `BUILD_DIR` to choose). `tb/unit/common/fifo_path.v` holds the write FIFO (57 x 512), the request and response FIFOs and `sram_ctrl`, connected as in `channel`. The script synthesizes it with yosys 0.69 (`synth_ecp5 -nowidelut`), then places and routes it with nextpnr-ecp5 0.11 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1`). A pre-pack script sets `clk_sram` and `clk_sram_rd` to 200 MHz, a third above the 150 MHz target, and `clk_trk` and `pclk` to their own targets (90 and 80 MHz). The same script was run on the RTL before the change (commit `10bd803`) for the left-hand columns.

## Results

| Seed | `clk_sram` before | `clk_sram` after | Worst `clk_sram` path after |
|---|---|---|---|
| 1 | 190.62 MHz (FAIL) | 237.14 MHz (PASS) | response FIFO push state to its own register, 1.58 ns logic, 2.63 ns routing |
| 2 | 194.93 MHz (FAIL) | 231.43 MHz (PASS) | `sram_ctrl` free count to `read_go`, 1.58 ns logic, 2.74 ns routing |
| 3 | 195.43 MHz (FAIL) | 215.24 MHz (PASS) | `sram_ctrl` free count to `read_go`, 1.58 ns logic, 3.06 ns routing |

Before the change every seed failed on the same path:

```
Info:   clk-to-q  4.26  4.26 Source write_fifo.mem.0.0.DOB16
Info:    routing  0.98  5.25 Net write_fifo.ram_stage.stage[34] (64,46) -> (64,49)
Info:                          Sink write_fifo.head_TRELLIS_FF_Q_42.M
```

After the change the routed SDF gives the DP16KD 0.68 to 0.72 ns from CLKB to DOB and 0.70 to 0.74 ns from CLKB to DOA, so nextpnr times both halves of the 36-bit read on the read clock. The block RAM no longer appears among the worst paths.

| Figure | Before | After |
|---|---|---|
| `TRELLIS_FF` (yosys) | 853 | 796 |
| `LUT4` (yosys) | 335 | 336 |
| DP16KD | 2 | 2 |

The 57 fewer flops are the fabric `head` register, whose work is now done inside the block RAM.

## Checks

`tb/unit/common/run.sh` runs the FIFO testbench at 16 x 16 (LUT RAM) and 57 x 512 (block RAM). It then synthesizes `tb/signoff/ram_check_design.v`, which now holds the 57 x 512 FIFO memory, and compares the netlist with the DP16KD model (`tb/signoff/dp16kd.v`) against the behavioural RTL. That check passed with 288,613 reads matching. It also runs with a model whose output register ignores OCEB, and there it failed as intended:

```
FAIL ram_check: fifo_q read 00000000000000000000000000000000000, the RTL read 000000000000000000001940917d0f578a1 at 409000
```

The `ooc.sh` check failed on the RTL before the change, as the table shows.

## Not checked

The run covers one channel's SRAM side alone, without the floorplan or the congestion of the full device, so it does not predict the full-size figure. Hold was not looked at out of context. The DP16KD model loads the output register on OCE and clears it on RST. It has not been compared with silicon or a vendor model, and its RST path is not exercised, because the design ties RSTB low.
