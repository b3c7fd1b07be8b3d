# Out-of-context timing of the tracking engine and the solver

Later out-of-context figures of these units, after the first full-size run, are in `runs/timing-engine.md`.


Both units are synthesized alone and placed and routed out of context on the LFE5U-85F-8BG756 at 120 MHz, a third above the 90 MHz `clk_trk`. The engine is `track_engine` (with `engine_core` and `engine_pass`), and the solver is `solver` with four engine ports.

```
yosys -p "read_verilog rtl/track/engine_pass.v rtl/track/engine_core.v rtl/track/track_engine.v; \
          synth_ecp5 -nowidelut -top track_engine -json build/engine/ooc/track_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
          --json build/engine/ooc/track_engine.json -l build/engine/ooc/pnr_engine.log

yosys -p "read_verilog rtl/track/solver.v; \
          synth_ecp5 -nowidelut -top solver -json build/engine/ooc/solver.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
          --json build/engine/ooc/solver.json -l build/engine/ooc/pnr_solver.log
```

## Results

| Unit | Fmax after routing | LUT4 | FF | Block RAMs | Multipliers |
|---|---|---|---|---|---|
| `track_engine` | 147.71 MHz | 5,105 | 4,955 | 6 | 11 |
| `solver` | 143.68 MHz | 2,569 | 1,512 | 0 | 4 |

```
track_engine:  Info: Max frequency for clock 'clk': 147.71 MHz (PASS at 120.00 MHz)
solver:        Info: Max frequency for clock 'clk': 143.68 MHz (PASS at 120.00 MHz)
```

The engine's critical path is now the stop test from the last update into its registered flag (6.77 ns, 2.95 ns of it logic). In run 4 it was a multiplier from its input register to its output register (7.69 ns). Yosys does not pack these registers into the MULT18X18D, so every multiplier path carries two fabric-to-DSP routes and stays within about 10% of the target. The solver's worst path is the remainder load from the determinant check (6.91 ns).

## Runs that failed

The first engine run reached 89.80 MHz. The worst path ran from the last update through the stop-rule squares and the left-patch test into the clock enable of the displacement registers, all in one state of the context sequencer. The new guess and the stop test are now registered in one state and the left-patch test in the next, which costs two cycles per iteration pass.

The second run reached 98.08 MHz, with the reciprocal table mapped into a seventh block RAM. The worst path was the product of the column fraction with the upper bits of the gradient column difference, five chained adds in the prologue. It is now split over two stages, and the Huber weight shift and its saturation are split the same way, with the rounding of `w*Ix` folded into the sum multipliers' input registers. The reciprocal table is forced into LUTs with `rom_style = "logic"`.

The third run reached 107.77 MHz. The worst path was the outside test of a new level (the level size plus 7 compared with the window centre) feeding the state decision. The test is now registered in its own state before the decision.

| Run | Engine Fmax | Engine LUT4 | Engine block RAMs | Worst path |
|---|---|---|---|---|
| 1 | 89.80 MHz | 4,948 | 7 | stop rule and left-patch test into `vy` enable |
| 2 | 98.08 MHz | 5,100 | 7 | fraction times gradient column difference |
| 3 | 107.77 MHz | 5,101 | 6 | window outside test into the state decision |
| 4 | 129.99 MHz | 5,063 | 6 | multiplier input to output register |
| 5 | 140.65 MHz | 5,063 | 6 | stop test into its flag |
| 6 | 147.71 MHz | 5,105 | 6 | stop test into its flag |

The solver closed at 129.08 MHz with 2,919 LUT4 on its first run. Its five sums were each given their own two-stage normalizing shifter, and the divider compared and subtracted on separate carry chains. The sums now rotate through one shifter, five cycles a solve, and the comparison is the borrow of the subtraction. That gave 144.78 MHz and 2,526 LUT4, and a solve still takes under 40 cycles against the 56 that four engines allow.

Run 5 widened the level-start window centre of each context by one bit, so a start displacement of more than one image width can no longer wrap the outside test. Run 6 holds `task_ready` and `sv_ready` low in the first cycle after reset and ends a level after its prologue when `ITER_MAX` is zero. The solver figures in the table are from the same change.

## Not met or not checked

The LUT budgets are not met. The engine takes 5,105 LUT4 against about 3,200 (the pass datapath about 3,500 and the two-context sequencer about 1,600), and the solver 2,569 against about 2,500. Eight engines and two solvers would take about 45,980 LUT4 against the 30,600 planned for them.

Only the placer `static` with its default seed was run. Hold time was not looked at, because out-of-context runs have no I/O and nextpnr reports setup only. The multiplier registers were not packed into the DSP blocks, which would give the multiplier paths more margin.
