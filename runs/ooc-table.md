# Point table out of context

Later out-of-context figures of these units, after the first full-size run, are in `runs/timing-memory.md`.


The point table (`rtl/track/point_table.v` with `table_ram.v` and `table_fifo.v`) runs on `clk_trk` at 90 MHz and is timed alone at 120 MHz. Each camera channel holds one instance, so one instance is held to half of the unit budget (1,750 LUTs, 3 block RAMs, 1 multiplier).

Commands, from the repository root:

```
tb/unit/table/ooc.sh
```

which runs

```
yosys -p "read_verilog rtl/track/table_ram.v rtl/track/table_fifo.v rtl/track/point_table.v; \
          synth_ecp5 -nowidelut -top point_table -json point_table.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 \
          --json point_table.json
```

and fails when Fmax is below the target or a resource is above the instance share.

## Result

```
Info: Max frequency for clock 'clk': 133.53 MHz (PASS at 120.00 MHz)
Info:         TRELLIS_COMB:    1332/  83640     1%
Info:           TRELLIS_FF:     725/  83640     0%
Info:         TRELLIS_RAMW:       6/  10455     0%
Info:               DP16KD:       3/    208     1%
Info:           MULT18X18D:       1/    156     0%
```

The critical path runs from the sum of squares through the 37-bit round-trip compare to the result-table write port, 7.49 ns (2.95 ns logic, 4.54 ns routing). The next one, at 7.43 ns, runs from the registered cell-table word through the distance rule to the cell-table write enable.

## How it got there

The first build used the common `ram_2c` for the three tables with one clock on both ports. Yosys then adds collision bypass logic after every read port, and the block RAM clock-to-output of 4.1 ns left 3.4 ns for the logic behind it. The build closed with 0.5% to spare. The tables moved to `table_ram`, a single-clock RAM marked `no_rw_check` (the table never uses a word read in the cycle it is written), and the round-trip operands were registered before the subtractors. That reached 124.9 MHz, now limited by block RAM output into the record and scanner logic. Yosys does not merge a following register into the DP16KD output register, and vendor primitives stay in `rtl/top`, so `table_ram` registers the word once more in the fabric and every table read takes two cycles. The state machine, the sweeps and the free-slot scanner were retimed for that.

| Build | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| `ram_2c`, one-cycle reads | 120.55 | 960 | 152 | 794 | 3 | 1 |
| `table_ram`, no bypass | 124.91 | 859 | 152 | 635 | 3 | 1 |
| `table_ram`, two-cycle reads | 134.66 | 855 | 154 | 725 | 3 | 1 |
| states renumbered in flow order | 133.53 | 858 | 154 | 725 | 3 | 1 |

Asking for 140 MHz fails, as it should (`Max frequency for clock 'clk': 134.66 MHz (FAIL at 140.00 MHz)` before the renumbering). A copy of the script with the LUT limit lowered to 1,000 also fails (`FAIL: TRELLIS_COMB 1329 > 1000`), and so does one that looks for a cell line missing from the log.

## Cycles after the cut

The unit testbench (`tb/unit/table/run.sh`) measures the time from the cut, or from the last result when no cut came, to `batch_done`. Replacement offers at most one candidate a cycle over two rounds of cells and then the record pass reads 384 slots. The worst figure seen at 1280x800 is 2,585 cycles, against the specification's 3,000. It comes from a batch where most points survive and candidates are sparse, so both rounds offer every one of the 1,000 cells. A seeding batch at full size takes 3,418 cycles from `batch_start`, because replacement waits for the cell table to clear (1,024 cycles) and this path has no cut.

## Not checked

Only the default placer seed was run. The unit has not yet been placed inside the channel, where the candidate table read data and the record write port cross into other units. A cut within the first 1,100 cycles of a batch waits for the cell-table clear, so the testbench labels such batches early and does not hold them to the 3,000-cycle budget.
