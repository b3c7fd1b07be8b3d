# Out-of-context timing of the tracking units

In the third full-size run `clk_trk` missed 90 MHz on two of four seeds (`runs/pnr-third.md`). Two of its worst paths ran through a multiplier whose operand and product registers sat in the fabric, up to 90 columns from the MULT18X18D:

```
Info:   clk-to-q  0.40  0.40 Source channel_a.solver.xl_TRELLIS_FF_Q_11.Q
Info:    routing  4.88  5.28 Net channel_a.solver.xl[11] (110,74) -> (18,58)
Info:      logic  3.07  8.34 Source channel_a.solver.yh_MULT18X18D_B9.P3
Info:    routing  3.64  11.98 Net channel_a.solver.yh_MULT18X18D_B9_P9[3] (18,58) -> (93,59)
```

The third ran from the point table's candidate stage (`s2_cand`) through the offer decision into the byte enables of the result RAM (10.33 ns, 7.45 ns of it routing).

## Changes

Every multiplier of the engine (11), the solver (4) and the point table (1) is now a `track_mult`. Under `SYNTHESIS` it instantiates MULT18X18D with `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` set to `CLK0`, so the operand and product registers are those of the block. Otherwise a behavioural body with the same registers is compiled. The former fabric operand registers became the block's input registers, so no latency and no result changed. The point table loads its operands through `CE0`, and the engine clears its two b-sum operands in a prologue pass through `RST0`, which saves the multiplexer in front of them.

The point table writes an accepted replacement offer one cycle late from registers, so the offer decision no longer reaches the block RAM ports. The scanner has always passed a slot before it is written, and a cell is offered again four or more cycles later on the smallest grid (2x2 cells), so no read misses the late write.

## How it was run

Each unit was synthesized alone and placed and routed out of context at 120 MHz on seeds 1 to 4, two runs side by side. "Before" is commit 10bd803 and "after" is commit f8eb23b. For the engine:

```
yosys -p "read_verilog rtl/track/track_mult.v rtl/track/track_mult_block.v rtl/track/engine_pass.v \
          rtl/track/engine_core.v rtl/track/track_engine.v; \
          synth_ecp5 -nowidelut -top track_engine -json track_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 --freq 120 \
          --seed N --json track_engine.json
```

The solver (`solver.v`) and the point table (`table_ram.v`, `table_fifo.v`, `point_table.v`) were run the same way. The two `track_mult` files are left out of the "before" runs.

## Results

| Unit | Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `track_engine` | before | 154.39 MHz | 149.90 MHz | 142.71 MHz | 157.78 MHz |
| `track_engine` | after | 153.94 MHz | 159.74 MHz | 150.58 MHz | 161.34 MHz |
| `solver` | before | 163.77 MHz | 169.00 MHz | 170.15 MHz | 174.28 MHz |
| `solver` | after | 166.69 MHz | 172.09 MHz | 166.20 MHz | 170.91 MHz |
| `point_table` | before | 137.23 MHz | 142.88 MHz | 143.27 MHz | 145.20 MHz |
| `point_table` | after | 157.60 MHz | 147.19 MHz | 151.58 MHz | 161.19 MHz |

Every run passes 120 MHz. The worst of the four seeds rises from 142.71 to 150.58 MHz in the engine and from 137.23 to 147.19 MHz in the point table, and the solver stays within its seed spread.

| Unit | Version | `TRELLIS_COMB` | `TRELLIS_FF` | LUT4 | MULT18X18D |
|---|---|---|---|---|---|
| `track_engine` | before | 5,358 | 5,084 | 2,940 | 11 |
| `track_engine` | after | 5,387 | 4,494 | 2,969 | 11 |
| `solver` | before | 2,385 | 1,527 | 1,601 | 4 |
| `solver` | after | 2,447 | 1,375 | 1,663 | 4 |
| `point_table` | before | 1,329 | 727 | 855 | 1 |
| `point_table` | after | 1,344 | 723 | 870 | 1 |

Each engine has 590 fewer fabric flops and 29 more `TRELLIS_COMB`. A fabric flop with a synchronous reset had absorbed some operand multiplexers for free, and those multiplexers are LUTs now. Over eight engines, two solvers and two point tables the design gains about 390 `TRELLIS_COMB` (0.5% of the device) and loses about 5,000 flops.

## Worst paths after the change

| Unit | Seed | Path | Logic | Routing |
|---|---|---|---|---|
| `track_engine` | 3 | `base_row` through the patch row address into a block RAM bypass register | 1.94 ns | 4.70 ns |
| `solver` | 3 | `mul_index` through the operand multiplexer into `hh_mult` input B | 1.16 ns | 4.86 ns |
| `point_table` | 2 | `s2_cand` through the offer decision into the free queue | 2.45 ns | 4.35 ns |

No path of any seed goes from a fabric register through a MULT18X18D to a fabric register any more. The engine's worst path is the patch address, which `runs/timing-engine.md` already listed as open.

## Tests

These passed on commit f8eb23b: `make lint` with width warnings on, `tb/unit/engine/run.sh` (800 solver cases, 400 model tracks in Icarus and Verilator), `tb/unit/table/run.sh` (all table cases in Icarus and Verilator, model match), all 18 top-level cases of `tests/cases` under Verilator, and `tb/unit/table/table_faults.py`, which caught every planted fault. The multiplier check compares the MULT18X18D model with the behavioural `track_mult` for 4,000 cycles with random enables and resets. It failed when the product register was moved to `CE0`, when `RST0` was tied low and when the model's register ignored its enable. The netlist smoke test (`make signoff-netlist`, the `basic` case) passed on the synthesized netlist of f8eb23b in 4,250 s, with 98 of its 110 MULT18X18D in the registered mode (the other 12 are the corner detectors').

## Not checked

The design was not placed at full size with these changes, so the full-size gain is not known. Hold was not looked at, because out-of-context runs have no I/O. The order of `RST` and `CE` in a MULT18X18D register is taken as reset first. No instance drives both, so the design does not depend on it.
