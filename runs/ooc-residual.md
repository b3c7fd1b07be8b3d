# Out-of-context size and timing with the residual fields

Record format 2 adds each point's iteration count and residual code. The engine sums psi*r of every iteration pass on a sixth MULT18X18D with its input and output registers. The multiplier takes psi and r from the Huber stage (stage 11), and the 40-bit sum is split at bit 21 like the five sums (stages 13 and 14). The pass total is taken into `sv_residual` at stage 15, and each context keeps it when the solver takes the pass. The code was first formed once per task at the result register by shifting the sum right one bit a cycle, at most 29 cycles, while the context was already free. That delayed results enough to lengthen the worst-rate batch by about 20 us (`pnr-sixth.md` netlist, a partial run of `make signoff-worst-rate`), so each context now codes its residual in the two cycles after the residual is written, with a priority encoder and a shifter, and the result is loaded in the cycle after the level ends, as in release 1.0. The figures below are those of the first version. The point table keeps code and count in a 512 x 20 table of its own. The forwarder is unchanged, because it already carried 96-bit records.

## How it was run

"Before" is commit d7af26d (release 1.0), and "after" is commit e4075ac. Each unit was synthesized alone with `SYNTHESIS` defined, as `flow/synth.ys` does, so every `track_mult` is a registered MULT18X18D. It was then placed and routed out of context at 120 MHz, a third above the 90 MHz `clk_trk`, on seeds 1 to 4, two runs side by side:

```
yosys -p "read_verilog -DSYNTHESIS rtl/track/track_mult.v rtl/track/track_mult_block.v rtl/track/engine_pass.v \
          rtl/track/engine_core.v rtl/track/track_engine.v; \
          synth_ecp5 -nowidelut -top track_engine -json track_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 --seed N --freq 120 \
          --json track_engine.json
```

The point table (`table_ram.v`, `table_fifo.v`, the two `track_mult` files and `point_table.v`, top `point_table`) was run the same way. The before figures repeat the after column of `ooc-track.md` seed for seed, so the flow is the same.

## Results

| Unit | Version | `TRELLIS_COMB` | `TRELLIS_FF` | DP16KD | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `track_engine` | before | 5,387 | 4,494 | 6 | 11 | 153.94 MHz | 159.74 MHz | 150.58 MHz | 161.34 MHz |
| `track_engine` | after | 5,594 | 4,733 | 6 | 12 | 152.95 MHz | 154.80 MHz | 163.53 MHz | 160.05 MHz |
| `point_table` | before | 1,344 | 723 | 3 | 1 | 157.60 MHz | 147.19 MHz | 151.58 MHz | 161.19 MHz |
| `point_table` | after | 1,431 | 783 | 4 | 1 | 139.94 MHz | 149.79 MHz | 151.38 MHz | 144.01 MHz |

```
track_engine after, seed 1:  Info: Max frequency for clock 'clk': 152.95 MHz (PASS at 120.00 MHz)
point_table after, seed 1:   Info: Max frequency for clock 'clk': 139.94 MHz (PASS at 120.00 MHz)
```

An engine grows by 207 `TRELLIS_COMB` (3.8%) and 239 flops (5.3%), and the point table by 87 `TRELLIS_COMB` (6.5%), 60 flops and one block RAM. Every run passes 120 MHz. The worst engine seed rises from 150.58 to 152.95 MHz. The worst table seed falls from 147.19 to 139.94 MHz, and its worst path is the unchanged one from `s2_cand` through the offer decision into the free queue (2.50 ns logic, 4.64 ns routing), which the added block RAM moved. No worst path of any seed runs through the new logic.

The forwarder was not placed out of context, because nextpnr cannot pack its video pin registers (OFS1P3DX) without pins, and that holds for both versions. Its RTL is unchanged. In the whole-design netlist the cells that synthesis attributes to `forwarder.v` are the same before and after (249 and 265 flops and 29 CCU2C in the two channels), because the upper bits of the record buffer were never constant.

The whole design was synthesized with `flow/synth.ys` for both versions:

| Version | LUT4 | CCU2C | `TRELLIS_FF` | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| before | 37,088 | 10,641 | 52,925 | 126 | 110 |
| after | 38,504 | 10,830 | 54,957 | 128 | 118 |

The synthesis log of the before version has 64 lines of `multiple conflicting drivers` for the loop integers `s` of `engine_pass` and `n` of `engine_core`. The after version has none anywhere in the design, because each loop variable is declared in its own named block.

## Pass length

A probe on the engine unit testbench (model vectors, 400 tracks, Icarus) measured the cycles from each pass start to the issue of its last item in the before and after RTL. Both give 273 cycles for each of the 364 prologue passes and 228 cycles for each of the 1,031 iteration passes, so no pass is longer. The probe was not committed.

## Not met or not checked

The point table now takes 4 block RAMs against its share of 3, so two channels take 8 against the unit estimate of 6, and `tb/unit/table/ooc.sh` fails (`FAIL: DP16KD 4 > 3`, 151.47 MHz at its 150 MHz target). The residual table needs its own write enable and 20 bits for 384 slots, and no table of the point table has 20 spare bits. Each engine now has 12 multipliers against the estimate of 10, so eight engines take 96 against 80. The device has 208 block RAMs and 156 multipliers.

The full design was not placed and routed with these changes. Hold was not looked at, because out-of-context runs have no I/O.
