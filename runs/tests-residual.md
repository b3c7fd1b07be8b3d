# Residual field tests

These runs check record format 2 on the merge of the model and RTL changes with the new tests (commit ee14ed0, the record decoder of dfa85fd for the cases run after it). The later merge 497fb0c adds documents and model unit tests and changes no RTL and no code that writes the vectors. Every case ran under Verilator with `tb/top/run_case.sh`, at most three runs at a time on a shared machine, so the times are wall-clock times under load.

## Results

| Test | Result | Time |
|---|---|---|
| `residual_reseed` | pass | 79 s |
| `residual_exposure` | pass | 64 s |
| `residual_iter_zero` | pass | 61 s |
| `cutoff_early` (two runs, 98 timed-out records) | pass | 43 s |
| `frame_before_cutoff` (two runs, 20 timed-out records) | pass | 53 s |
| `basic`, with the simulation build | pass | 152 s |
| the other 18 Verilator cases but `status_registers` | pass | 26 to 109 s |
| `status_registers` | fail, first run | 47 s |
| `four_state` under Icarus | pass | 493 s |
| `tb/unit/engine/run.sh` model vectors, Icarus and Verilator | pass, 400 tracks | |
| `tb/unit/engine/run.sh reference` | pass, 400 tracks | 338 s |
| `tb/unit/engine/run.sh faults` | 12 of 12 faults and the missing folder detected | |
| `tb/unit/table/run.sh` | pass, 3 cases on both simulators | |
| `tb/unit/table/table_faults.py` | every log mutation and planted fault caught | |
| `flow/faults.py run --only 10 11 12 13` | 4 caught | |

The record requirements of the new cases hold on the model's vectors, for example:

    record_fields: camera B block 3: 2 round trip (2 with fields, count 1-1, exponent 20-21), 6 eigenvalue (6 with fields, count 1-1, exponent 21-22), 1 outside (1 with fields, count 1-1, exponent 22-22), 8 left patch (4 with fields, count 1-1, exponent 22-22)
    record_fields: met records.txt:4 exponent B 3 24: highest exponent 24 (at least 24)

## status_registers fails on an SRAM command after RESET_N falls

The first run stops at the system reset at line 50 of camera B's frame 5:

    tb: RESET_N falls, last read 1673697.9 and 4.6 ns ago, last write 24.6 and 251.2 ns ago on banks A and B
    FAIL tb: SRAM B command while RESET_N is low at 2752067.2 ns

The `CE_N` pin register of `sram_ctrl` (`OFS1P3BX` with `PD` tied low) has no reset, so a command that it loaded on the last `clk_sram` edge before `RESET_N` falls stays on the pins until the next edge, which the forwarded SRAM clock presents to the bank 2 ns after the fall. The same case on the release 1.0 RTL, with only its `ID` changed, finds no command near the reset (the last read of bank B was 2,511 ns earlier) and passes its first run. The residual code delays each engine result by up to 29 cycles, which moves the bank B reads of that batch onto the reset. The check was left as it is. The RTL must either clear the pin register with the reset or the specification must allow the command that is on the pins when `RESET_N` falls.

| `status_registers` first run | Last bank B read before `RESET_N` falls | Result |
|---|---|---|
| release 1.0 RTL, `ID` 0x7A1C_0002 | 2,511 ns | pass |
| record format 2 RTL | 4.6 ns | SRAM B command while `RESET_N` is low |

What followed: the specification now allows such a command, because the system reset reaches the `clk_sram` logic asynchronously and the command is legal, and the testbench check starts two `clk_sram` periods after `RESET_N` falls (`doc/interface.rst`). `status_registers` passes with it. The engine no longer delays its result to code the residual. Each context codes its residual in the two cycles after the residual is written, well before the level's result.

## Fault rows

Rows 10 to 13 of `tests/faults/table.csv` were drawn by `flow/faults.py draw --since 469715f` among the point table lines changed for the residual table. Row 10 (the table written by every result that passed, backward ones too) and row 13 (the count taken from the wrong engine's bits) are caught by record mismatches. Row 11 (`rec_data <=` turned into `<`) does not compile, so its catch only shows that the unit test fails on a build error. Row 12 (a 21-bit residual table) is caught by the width warning of the lint step alone and is likely equivalent in simulation.

## Not run

The whole of `make test` (`.ci/run`) was not run. In the last full CI run, 16 minutes, the planted faults took 560 s, the longest check after the first group. The three new cases add about 70 s each among twelve parallel checks, and rows 10 and 13 add about 50 s each to the fault script, so CI is expected to stay under twenty minutes, but that was not measured. Under Icarus, the engine faults of an uncleared sum or count and the point table fault of an uncleared residual table are caught through unknown values or a time-out rather than through a stale value, because the registers and the table RAM start unknown. The stale value itself is shown at the top level by `residual_iter_zero` under Verilator.
