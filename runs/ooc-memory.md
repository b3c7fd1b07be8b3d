# Out-of-context timing of the memory units

Later out-of-context figures of these units, after the first full-size run, are in `runs/timing-memory.md`.


`sram_ctrl` runs on `clk_sram` (150 MHz) and must close at 200 MHz alone. `patch_fetch` runs on `clk_trk` (90 MHz) and must close at 120 MHz. Both were synthesized with yosys 0.69 (`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11 on the LFE5U-85F, CABGA756, speed grade 8:

```
tb/unit/memory/ooc.sh
# for each unit:
yosys -p "read_verilog rtl/memory/<unit>.v; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq <F> --json <unit>.json
```

## Results

| Unit | Target | Fmax after routing | LUTs (TRELLIS_COMB) | FFs | LUT RAM (RAMW) | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `sram_ctrl` | 200 MHz | 208.5 MHz | 234 | 319 | 12 | 0 | 0 |
| `patch_fetch` | 120 MHz | 148.5 MHz | 1,743 | 736 | 31 | 0 | 0 |

```
Info: Max frequency for clock 'clk': 208.46 MHz (PASS at 200.00 MHz)
Info: Max delay posedge clk_rd -> posedge clk: 1.12 ns
Info: Max frequency for clock 'clk': 148.48 MHz (PASS at 120.00 MHz)
```

Together the two units take 1,977 LUTs, about 10% above the 1,800 LUTs budgeted per channel, and no block RAM. The response queue, the row buffer and the column table sit in LUT RAM.

## What changed on the way

The first `sram_ctrl` routed at 190.8 MHz. Its critical path ran from the credit counter through the room compare to `rq_ready` and back into the counter. The credit compare is now a registered flag computed for both outcomes of the accept, and a popped word returns its credit one cycle later, which is conservative. It then routed at 215 MHz, and at 208.5 MHz after the write-data stage and the write-to-read turnaround were added.

The first `patch_fetch` routed at 69.8 MHz and used a multiplier. The engine index of the flattened request ports was written as `fq_x[pick*12 +: 12]`, which yosys built as a product feeding the setup adder. Each slot now loads from its own port with a constant index. Unpacking then mirrored three columns per cycle, which cost about 125 LUTs per mirror unit and 2,215 LUTs in all. A column table filled once per patch by the setup sequencer replaced those three units and two dividers, and a register after the setup and row mirrors took the unit from 99.9 MHz to 148.5 MHz.

| Step | `sram_ctrl` Fmax | `patch_fetch` Fmax | `patch_fetch` LUTs |
|---|---|---|---|
| first version | 190.8 MHz | 69.8 MHz | 2,215 |
| registered credit flag, constant slot index | 215.1 MHz | 112.8 MHz | 2,145 |
| column table, shared setup mirror | | 99.9 MHz | 1,763 |
| registers after the setup and row mirrors | 208.5 MHz (with write stage) | 148.5 MHz | 1,743 |

## Unit tests

`tb/unit/memory/run.sh` lints both units and runs both testbenches under Icarus 13 and Verilator 5.046 (about 70 s).

| Run | Traffic | Result |
|---|---|---|
| Icarus `tb_sram_ctrl`, seed 1, φ = 0.556 ns | 10,000 writes, 21 markers, 2,820 requests, 19,271 words checked, 351 cycles above the watermark | PASS |
| Icarus `tb_sram_ctrl`, seed 3, φ = 1.667 ns | 10,000 writes, 18 markers, 19,371 words | PASS |
| Verilator `tb_sram_ctrl`, seed 7 | 10,000 writes, 11 markers, 19,229 words, 2,634 cycles above the watermark | PASS |
| Icarus `tb_patch_fetch`, seed 1 | 6 rounds of 200 patches with an abort after each, 25,245 row requests | PASS, 2.73 pixels a cycle |
| Verilator `tb_patch_fetch`, seed 7 | same, 25,365 row requests | PASS, 2.70 to 2.76 pixels a cycle |

The throughput rounds use a 24-cycle response latency and one word a cycle. Four engines need about 1.8 pixels a cycle.

Each check was seen to fail on a planted fault, one at a time in a copy of the unit:

| Planted fault | Caught by |
|---|---|
| watermark 128 instead of 64 | `write FIFO at 64 words but not served` |
| `frame_written_error` inverted | `marker 0: error flag 1, expected 0` |
| read phase 4.0 ns in the testbench | unknown data in every response |
| mirror reflects about `2n - 1` | patch pixel mismatch at the right edge |
| abort stops draining at once | `abort left 1 requests and 31 words` |
| word run divider drops its remainder | `bad request ... words 15` |

## Open points

The shared `async_fifo` has two faults that the testbenches work around in a build copy. It declares `rd_gray` after its first use, which Icarus rejects. Its full flag compares `wr_bin - rd_bin_w` with `1 << N` at 32 bits, so after the pointers wrap it never reports full and overwrites entries. The first `tb_sram_ctrl` run lost request entries this way before the copy was patched.

The I/O figures of the timing budget in `doc/sram_timing.rst` are assumed, because nextpnr reports no pad delay. Resets of `clk_sram` alone in mid-traffic, and an access on the first cycle after such a reset, were not run at unit level. The routed `clk_sram_rd` to `clk_sram` transfer is checked here only out of context.
