# Corner detector out of context

The corner detector runs on the sensor clock (80 MHz) and must close at 107 MHz on its own. It was synthesized and placed alone with these commands, from the repository root:

```
yosys -p "read_verilog rtl/video/corner_detector.v rtl/video/corner_roi.v rtl/video/corner_line_buffer.v; \
          synth_ecp5 -nowidelut -top corner_detector -json build/corner/synth/corner.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 107 \
          --json build/corner/synth/corner.json --log build/corner/synth/pnr.log
```

The final run on the default seed reports:

```
Info: 	              DP16KD:      20/    208     9%
Info: 	          MULT18X18D:       6/    156     3%
Info: 	          TRELLIS_FF:    2211/  83640     2%
Info: 	        TRELLIS_COMB:    2000/  83640     2%
Info: Max frequency for clock 'pclk': 136.07 MHz (PASS at 107.00 MHz)
```

Yosys counts 844 LUT4 and 467 CCU2C cells for the same netlist. Seeds 2, 3 and 4 give 134.70, 136.87 and 133.92 MHz.

## First run

The first netlist failed at 77.67 MHz. Its critical path began at the block RAM that holds the cell states, whose clock-to-output delay alone is 4.26 ns, and went through the state select, the 26-bit comparison with the best entry and the entry update into the writer queue:

```
Info:   clk-to-q  4.26  4.26 Source cell_memory.0.0.DOB1
Info:    routing  0.77  5.04 Net cell_loaded[19] (89,22) -> (87,23)
ERROR: Max frequency for clock 'pclk': 77.67 MHz (FAIL at 107.00 MHz)
```

Every block RAM read is now registered once more in the fabric, and the pipeline reads two cycles ahead. The line buffers needed the same change, because their outputs feed adders and the suppression comparators. That run closed at 107.90 MHz, only just. Its path ran from the first-column flag through the state select and comparison into the valid bits of the queued cell, which were formed by a 26-bit OR of the updated R fields. The finished cell is now handed to the writer one cycle later from the registered cell state, which gave 128.27 MHz. The last change dropped the held copy of the frame settings and uses the tag as it stands, because the tag is stable over every line and the table writes of a frame. The worst path is now the cell update loop itself (register, comparison, entry select and back), 2.65 ns of logic and 4.70 ns of routing.

| Run | Change | Fmax (MHz) | TRELLIS_COMB | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 1 | first netlist | 77.67 | 1,980 | 20 | 6 |
| 2 | block RAM reads registered | 107.90 | 1,983 | 20 | 6 |
| 3 | finished cell taken from the registered state | 128.27 | 2,024 | 20 | 6 |
| 4 | tag used as it stands | 136.07 | 2,000 | 20 | 6 |

## Block RAMs

The products of the two previous gradient rows take 140 bits a column. One 2,048-deep array of them needs 16 block RAMs. Split into a 1,024-deep and a 256-deep part it needs 12, for a 2:1 output mux of about 140 LUTs, and yosys's own split of a 1,280-deep array into three 512-deep parts cost 283 LUTs. The pixel rows (24 bits) and the response row (27 bits) use 3 block RAMs each at a depth of 2,048. The cell states (64 x 72 bits) take 2 more, for 20. With the cell states in distributed RAM the count drops to 18 at about 200 more LUT4 cells and 72 TRELLIS_DPR16X4, which is kept in reserve.

## Not checked

nextpnr checks setup only, so hold is not analysed out of context. The inputs and outputs of the unit are not constrained, and paths into the candidate table, which is a `ram_2c` in `channel`, are timed only at the top level.
