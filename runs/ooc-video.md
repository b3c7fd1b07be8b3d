# Out-of-context runs of the sensor-clock video units

Capture, the pyramid builder and the forwarder each close with margin at the 107 MHz out-of-context target for the 80 MHz sensor clock. Together, capture and the pyramid builder use 2,170 TRELLIS_COMB cells and 5 block RAMs against their budget of about 2,200 LUTs and 15 block RAMs. The forwarder uses 405 TRELLIS_COMB against its budget of about 900, and its record buffer block RAMs are in the channel.

## Commands

Each unit was synthesized alone and placed and routed out of context from the repository root:

```
yosys -p "read_verilog rtl/video/capture.v rtl/video/pyramid_builder.v rtl/video/video_reduce.v \
    rtl/video/video_packer.v rtl/video/forwarder.v; synth_ecp5 -nowidelut -top TOP \
    -json build/video/ooc/TOP.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 107 \
    --json build/video/ooc/TOP.json --log build/video/ooc/TOP.pnr.log
```

`TOP` is `capture`, `pyramid_builder` or `forwarder`. The unit tests run with `bash tb/unit/video/run.sh`, and `bash tb/unit/video/plant.sh` plants faults in copies of the RTL.

## Results

Yosys 0.69, nextpnr-ecp5 0.11, default seed. Fmax is the routed figure.

| Unit | LUT4 | CCU2C | TRELLIS_COMB | Flip-flops | DP16KD | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|---|---|
| `capture` | 73 | 26 | 147 | 79 | 0 | 0 | 173.01 |
| `pyramid_builder` | 1,291 | 289 | 2,023 | 1,587 | 5 | 0 | 140.67 |
| `forwarder` | 325 | 29 | 405 | 168 | 0 | 0 | 202.84 |

```
Info: Max frequency for clock 'pclk': 140.67 MHz (PASS at 107.00 MHz)
Info: 1.98 ns logic, 5.13 ns routing
```

The critical path of the pyramid builder runs from the row number of the level-1 stream through the first-row test, the address multiplexer and the word incrementer of the level-1 packer (7.11 ns). The forwarder's runs from the descriptor toggle compare into the output data register, and capture's from the line counter into the pixel-valid compare.

The two octaves of the pyramid builder hold two open column sums (20 and 19 bits) per column of their output level, 640 x 39 bits in 3 block RAMs and 320 x 39 bits in 2. Smoothing horizontally first, before the rows are buffered, keeps the RAM at one word per output column instead of four 1,280-pixel line buffers, which would take 8 block RAMs for level 1 alone.

## Changes that decided the figures

The first version queued two words per pyramid level ahead of the arbiter and came to 1,607 LUT4 and 2,439 TRELLIS_COMB in the pyramid builder alone, over the budget once capture was added. Level 0 has priority and sends at most two words in a row, at its row end, which never meets the row end of level 1 or 2, so a single holding register per level is enough. The sweep set of the unit test (52 frames, every width from 64 to 256 and 640, 1276 and 1280, with one cycle of line blanking and two lines of vertical blanking) shows that no word is lost. The octaves then took their last column and last row from the builder instead of computing them again, and the packer adders stop at bit 18 because a buffer never carries into the buffer bits.

A third change took the FIFO's full flag off the word path. Pops no longer wait for `out_ready`, a marker on offer stops the pops for its own cycle, and a refused marker is offered again, so only the retry register and the error flag see the flag. It cost 60 LUT4.

| Pyramid builder | LUT4 | CCU2C | TRELLIS_COMB | Flip-flops | Fmax (MHz) |
|---|---|---|---|---|---|
| Two-word queues | 1,607 | 327 | 2,439 | 1,976 | 157.85 |
| One holding register | 1,245 | 327 | 2,077 | 1,627 | 150.88 |
| Marker retry off the word path | 1,305 | 327 | 2,137 | 1,629 | 152.70 |
| Shared geometry, 19-bit adders | 1,291 | 289 | 2,023 | 1,587 | 140.67 |

The lower Fmax of the last row comes from placement, and the slack at 107 MHz is still 2.2 ns.

## Unit tests

Every run of `tb/unit/video/run.sh` (about a minute) passes under Icarus 13 and Verilator 5.046.

| Set | Simulator | Content | Result |
|---|---|---|---|
| pyramid | Icarus, Verilator with each marker refused 5 times | 23 frames from 64x64 to 320x240, seven frame errors, a full FIFO, blanking too short for the bottom rows, a reset inside a frame, a frame right after reset | 60,790 words match |
| pyramid_full | Verilator | the same and one 1280x800 frame | 509,390 words match |
| pyramid_sweep | Verilator | 52 widths with one cycle of line blanking | 345,234 words counted, no marker with an error |
| forwarder | Icarus, Verilator | 190,006 cycles, 13 frames, 11 blocks with records split across line ends at widths 68 and 100, no descriptor, a cut block, a reset inside a block | every cycle matches |

The marker follows the frame end by 110 cycles at width 64 and by 1,934 cycles at width 1280, about 1.5 W plus 14 cycles, well inside the two lines of vertical blanking that the video port already requires.

Two runs failed before the figures above. The first forwarder run compared an 18-bit dump word against 16-bit expectations, which was a testbench fault and was fixed in the testbench. The first run with the 1280x800 frame flagged the 320x240 frame before it, because the test gave that frame only 200 cycles of vertical blanking, less than the specification's two lines. The builder was right to cut the frame, so the test now leaves two lines there and keeps a separate frame with 20 cycles of blanking that must come out flagged.

## Planted faults

`tb/unit/video/plant.sh` plants each fault in a copy of the RTL and requires the Verilator run to fail. All 14 are caught. The FV-inside-a-line fault was missed at first, because the only such case also made the frame one line short, and a frame whose full last line is cut by FV now covers it.

| Fault | Caught by |
|---|---|
| Rounding of the smoothed pixel (`+ 127`) | level 1 word 49 of the first frame differs |
| Right edge repeats the edge pixel | level 1 word 10 of the first frame differs |
| Bottom edge weight 6 in place of 7 | level 1 word 341 of the first frame differs |
| Last word of a row not zero-filled | level 0 word 21 of the first frame differs |
| Level 1 row pitch 213 | level 1 word 11 of the first frame has the wrong address |
| Refused FIFO write does not mark the frame | marker of the full-FIFO frame has error 0 |
| Line shorter than W accepted | no frame error at the end of the short-line frame |
| FV falling inside a line ignored | no frame error at the end of the frame whose full last line is cut |
| Video delayed 5 cycles in D | `cycle 565: d de3, expected 6f8` |
| Embedded lines 31 cycles apart | `cycle 5971: lv 1, expected 0` |
| Late flag missing without a descriptor | `cycle 19829: d 000, expected 002` |
| Record word 6 read from the bits of word 7 | `cycle 6090: d 000, expected 004` |
| Block not cut by a new frame | `cycle 39922: fv 1, expected 0` |
| Frame running at reset release forwarded | `cycle 15: fv 1, expected 0` |

## Not checked

The units were timed alone. Inside the channel, the full flag of the write FIFO reaches the marker retry register and the error flag through the FIFO's Gray-code compare, and that path is timed only in the full placement. The capture input registers are plain flip-flops with an asynchronous clear, and placing them in the I/O cells is left to the top level. nextpnr reported no hold figures for these runs. The reference of the forwarder encodes the same reading of the video port as the RTL, so the top-level comparison with the bit-exact model is the independent check of the block timing and the cut.
