# Pin registers in the I/O cells, packed

The SRAM budget in `doc/sram_timing.rst` counts on every SRAM pin register sitting in the I/O cell of its pin, and the sensor hold fix on an input delay in front of an I/O capture register. Nothing asked for either before this change. nextpnr-ecp5 packs a flop into an I/O cell only when it carries `syn_useioff` and connects straight to its pad, and no inferred flop of the design carried it.

The fix instantiates the ECP5 I/O register cells (`IFS1P3DX`, `OFS1P3DX`, `OFS1P3BX`) with a keep attribute on every listed pin, a `BB` on every bidirectional pin, and a `DELAYG` of 72 taps on every sensor input. The SRAM read capture moved from `clk_sram_rd` to `clk_sram`, because an I/O cell has one clock and nextpnr reports conflicting clocks otherwise. Two fabric stages now sit in front of every SRAM pin register.

Both netlists below were synthesized with `flow/synth.ys` (yosys 0.69) and packed with nextpnr-ecp5 0.11 (`--85k --package CABGA756 --speed 8 --pack-only --write`) against `flow/talus.lpf`. The baseline is commit 10bd803, and the check is the committed `flow/check_iologic.py` with `flow/io_registers.txt`:

    make synth pack iologic
    python3 flow/check_iologic.py --netlist build/baseline/build/packed.json --list flow/io_registers.txt

| Figure | Before (10bd803) | After |
|---|---|---|
| listed pin bits with every register in the I/O cell | 0 of 181 | 181 of 181 |
| input registers in I/O cells | 0 | 100 |
| output registers in I/O cells | 0 | 153 |
| tristate registers in I/O cells | 0 | 76 |
| sensor inputs with a 72-tap input delay | 0 | 28 |
| `IOLOGIC` used | 2 of 224 | 63 of 224 |
| `SIOLOGIC` used | 2 of 141 | 122 of 141 |
| `TRELLIS_FF` | 57,696 | 57,728 |
| `TRELLIS_COMB` | 64,917 | 64,850 |
| check result | FAIL, 181 pin bits | PASS |

The two cells of each kind before the change are the four `ODDRX1F` clock forwarders. The packer confirms each input delay with lines such as:

    Info: IOLOGIC component channel_b.capture.input_pins[9].delay connected to PIO Bel X0/Y53/PIOC

and the check ends with:

    check_iologic: 100 input, 153 output, 76 tristate registers and 28 input delays in the I/O cells
    check_iologic: PASS

The flop count grows by 32. The fabric stages add 244 flops (2 stages of 21 address, 36 data and 4 control bits in each channel) and the longer read tracking and frame marker delay add 48, while 256 pin flops left the fabric for the I/O cells. The remaining difference of 5 flops was not traced. `SIOLOGIC` is 86% used, because the 120 registered SRAM pins sit on the top and bottom edges, whose I/O cells are `SIOLOGIC`. The sensor, video, QSPI and `irq` pins on the left and right edges use 61 `IOLOGIC`, and the four clock forwarders the rest.

## The check fails on a bad netlist

The synthesized JSON was copied, `syn_useioff` was deleted from the one flop `channel_b.sram_ctrl.address_pins[5].flop`, and the copy was packed the same way. nextpnr packed it without complaint and left that flop in the fabric. The check then failed:

    check_iologic: FAIL sram_b_addr[5]: no I/O logic at X101/Y95 B, so its output register is in the fabric
    check_iologic: FAIL 1 pin registers are not where the list asks

Fault row 6 of `tests/faults/table.csv` changes the listed delay of `cam_a_lv` from 72 to 73, and `python3 flow/faults.py run --only 6` reports it caught (`cam_a_lv: input delay is 72, expected 73`). The baseline netlist above fails the check as well.

## Out of context

`tb/unit/memory/ooc.sh` could no longer pack `sram_ctrl` out of context, because nextpnr fails on a flop with `syn_useioff` that has no pad (`ERROR: Failed to pack flipflop 'we_n_pin' with 'syn_useioff' set into IOLOGIC.`). The script now removes that attribute after synthesis, so the pin registers are timed as fabric flops there. With the stages, `sram_ctrl` reaches 238.95 MHz against its 200 MHz target (246.5 MHz before, `runs/timing-memory.md`). `memory_path` reaches 188.93 MHz on `clk_sram` against 200 MHz (194.06 MHz before), and its worst path is still the 4.26 ns clock to output of the write FIFO block RAM into `head`, which this change does not touch.

## Not checked

No full-size placement and routing was run with this netlist, so the routed delays into the pin registers and across the fabric stages, and the `clk_sram` figure, are still open. The stages are not yet placed by the floorplan. The netlist smoke test (`flow/signoff/netlist_smoke.sh`) was not run. Its netlist now holds `TRELLIS_IO` cells for the DQ and QSPI pins and `DELAYG` cells, which it has not simulated before.
