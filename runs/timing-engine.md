# clk_trk timing of the tracking engine and the solver

At full size `clk_trk` reached 56 to 62 MHz after placement on four seeds and 75.56 MHz after routing on seed 1, against 90 MHz. The worst routed path ran from `step_x` to `small_r` in `engine_core` (13.2 ns), a path that closed at 147.71 MHz out of context. The device is 80% full of logic, so routes stretch, and every path that leaves a few LUT levels, two chained carry chains or a net of large fanout between registers is at risk. Both units were therefore held to 150 MHz out of context, with the inputs from other units registered before they fan out.

Each unit is synthesized alone and placed and routed at 150 MHz with the same tools and options as the out-of-context record of the engine:

```
yosys -p "read_verilog rtl/track/engine_pass.v rtl/track/engine_core.v rtl/track/track_engine.v; \
          synth_ecp5 -nowidelut -top track_engine -json track_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 --freq 150 \
          --json track_engine.json

yosys -p "read_verilog rtl/track/solver.v; synth_ecp5 -nowidelut -top solver -json solver.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 --freq 150 \
          --json solver.json
```

## Results

| Unit | Run | Fmax at 150 MHz | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| `track_engine` | before | 137.87 MHz | 3,140 | 971 | 5,648 | 4,963 | 6 | 11 |
| `track_engine` | after | 161.47 MHz | 2,940 | 940 | 5,358 | 5,084 | 6 | 11 |
| `solver` | before | 143.68 MHz | 1,869 | 350 | 2,653 | 1,512 | 0 | 4 |
| `solver` | after | 174.67 MHz | 1,601 | 350 | 2,385 | 1,527 | 0 | 4 |

```
track_engine before:  ERROR: Max frequency for clock 'clk': 137.87 MHz (FAIL at 150.00 MHz)
track_engine after:   Info: Max frequency for clock 'clk': 161.47 MHz (PASS at 150.00 MHz)
solver before:        ERROR: Max frequency for clock 'clk': 143.68 MHz (FAIL at 150.00 MHz)
solver after:         Info: Max frequency for clock 'clk': 174.67 MHz (PASS at 150.00 MHz)
```

Eight engines and two solvers now take 2,856 fewer `TRELLIS_COMB` than before (290 per engine, 268 per solver), about 3.4% of the device.

## Paths removed

| Path | Before | Change |
|---|---|---|
| `step_x` to `small_r` | 7.25 ns, magnitude, squares, sum and compare in one state | The solver answer is registered at the engine port. One stop-rule stage, shared by both contexts, registers the squares from that register, and `C_STEP` only compares. `step_x` and `step_y` are gone. |
| `sv_valid` of four engines to the solver's request registers | round robin into a 205-bit 4:1 multiplexer | The grant is registered in `S_IDLE` and the sums are taken in a new state `S_TAKE`, so `sv_ready` is a registered decode. A request dropped by an abort in between is not taken. |
| `det` to the divider's `LSR` | 6.96 ns, `det <= 0` decoded in `S_SAT` | The singular test is registered in `S_ABS`. |
| `peak` to `scale` | one 24-bit priority encoder | two 12-bit halves and a registered pick, one more state `S_TOP` |
| pass start | `pass_drained` (24-bit reduction), `pass_want` and `pass_ctx` into the enables of 80 geometry registers | `pass_drained` is registered, which is exact whenever `pass_ready` is high. The geometry is loaded one cycle after the start from the registered context, and the datapath reads it in place instead of keeping a second copy. |
| `pass_mode` to the sequencer enables and the multiplier operands | fanout 297, through `seq_last` into `issue` | The row end, last row and window column flags are registered one step ahead. Three kept copies of `pass_mode` drive the pixel select and the two halves of the operand multiplexers. |
| patch word select | `pos_2` (fanout 193), `odd_row_2`, `odd_word_2` and `rot_2` through a 4:1 word and a 3:1 pixel multiplexer | The word and pixel of each of the four outputs are decoded one-hot a stage earlier, and the gather is an AND-OR of 12 fields. |
| residual to `psi_11` | negation, then compare with `HUBER_K` | `-HUBER_K` is registered and the inlier test is two signed compares beside the magnitude. |
| reciprocal table | one 8-input table per bit | four 64-entry quarters registered in parallel and picked at the multiplier input |
| window outside test, final position | add, then compare | `W_L + 7` and `H_L + 7` are registered in `C_GEOM`, `p + v` is registered in `C_BOUND` and `C_STEP`, and the result port reads that register, which drops the two result adders. |
| `task_ready`, `fq_ready`, `res_ready` | combinational from the context flags, or enabling wide loads | `task_ready` comes from a register that masks the context being taken. A patch request or a result is loaded only into an empty register. |
| `pass_end` to the 205 sums registers | `valid_pipe[23] && last_pipe[23]` | registered a stage early, cleared by `abort` |

The worst engine path is now the left-patch test (`moved_x` minus `jx`, then the compare with 4, 6.19 ns). The worst solver path is a partial product of the wide multiplier (5.72 ns, 3.07 ns of it inside the MULT18X18D).

## Pass length

A pass costs three more cycles in its solve loop. One is the engine's answer register, and two are the solver's `S_TAKE` and `S_TOP`. A solve now takes about 38 cycles, still under the 56 that four engines allow. At 2,304 level tracks of up to 9 passes each, shared by four engines, the worst-case batch grows by about 15,600 cycles (0.17 ms), from 13.8 ms to about 14.0 ms of the 16.4 ms window. The other context's pass hides part of it. In Icarus the engine unit test runs its 400 tracks in 252,952 cycles against 246,856 before. Its aborts fall at random points, so the count moves a little with the timing of the engines.

Patch requests and results are now loaded one every two cycles at most, which is far below their rate of two requests per level and one result per track.

## Tests

`tb/unit/engine/run.sh` (with its build folder moved to `build/trktiming/unit`) passes: 800 solver cases, and 400 model tracks in Icarus and Verilator (1,395 passes checked in each). `tb/top/run_case.sh verilator basic` passes with `VERIFY_BUILD=build/trktiming/verify` (6 frames on each camera, 75,648 and 75,392 words). Every planted-fault pattern of `run.sh faults` still matches its line, but the fault run was not repeated.

## Not met or not checked

The multiplier paths are the weak point. An intermediate run placed an operand register 30 rows from its MULT18X18D and reached 119.39 MHz:

```
Info:   clk-to-q  0.40  0.40 Source core.datapath.m1_b_TRELLIS_FF_Q_2.Q
Info:    routing  2.36  2.76 Net core.datapath.m1_b[2] (101,88) -> (101,58)
Info:      logic  3.07  5.82 Source core.datapath.m1_b_MULT18X18D_B9.P10
Info:    routing  2.55  8.38 Net core.datapath.m1_b_MULT18X18D_B9_P9[10] (101,58) -> (101,87)
```

The final netlist put them close, but nothing holds them there, and at full size the same spread is expected. Yosys leaves the input and output registers outside the MULT18X18D. Instantiating the multipliers with `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` set would remove both fabric routes from the path, and nextpnr 0.11 times those modes. The netlist simulation model `tb/signoff/mult18x18d.v` stops on any registered mode, so it has to model them first.

Still open in the engine are the task load (`task_valid` from the point table into the enables and resets of about 100 context registers, three LUT levels), the patch address (`row` through `base_row + row` into the block RAM addresses) and the sums register (205 loads on one `pass_end` register). Only the default seed of the static placer was run for each netlist, and hold was not looked at, because out-of-context runs have no I/O. The full-size design was not placed again with these units.
