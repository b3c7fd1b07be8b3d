# Routed delays for the reset delay check

Small SDF files in the form that nextpnr-ecp5 0.11 writes, for `flow/reset_delay_test.sh`. They are written for the test, not taken from a run. Each holds the reset path of the six SRAM control pins, from `reset_n$tr_io/O` through the `reset_n & pll_locked` LUT, the `clk_sram` reset synchronizer and the reset copy of each channel to the preset (`LSR`) of the pin register, with delays close to those of release 1.1. `clock_lines.txt` holds the two clock constraint lines of a nextpnr log that the check reads for `clk_sram`.

`netlists.py` writes small routed netlists in JSON, which stand for the netlist that the check reads for the reset mode (`SRMODE`) of each flop and pin register on these paths. They are not committed. `flow/reset_delay_test.sh` writes them into a temporary folder on every run (`python3 tests/cases/reset_delay/netlists.py FOLDER`). Their cells carry the parameters that nextpnr-ecp5 0.11 wrote for release 1.2, where every flop on the path and every pin register has `SRMODE` set to `ASYNC`. The SDF cases are checked with `netlist.json`, and the netlist cases with `pass.sdf`.

| File | Input | The check must |
|---|---|---|
| `pass.sdf` | worst path 10.091 ns (`sram_b_we_n`) | pass (exit 0) |
| `garbled.sdf` | an interconnect line cut short | fail on the line |
| `missing_path.sdf` | the preset of `sram_b_we_n` tied to the constant net, as before the preset | fail on the missing path |
| `over_budget.sdf` | the `sram_a_oe_n` preset net 3.5 ns longer, 12.480 ns in all | fail on the budget of 10.8 ns |
| `bad_sum.rst` | the allowance table with a total of 18.0 ns for terms that add up to 20.0 ns | fail on the table |
| `netlist.json` with `pass.sdf` | every flop and pin register asynchronous | pass (exit 0) |
| `sync_copy.json` | the reset copy of channel B with `SRMODE` `LSR_OVER_CE` | fail on the flop |
| `sync_pin.json` | the `sram_a_oe_n` pin register with `SRMODE` `LSR_OVER_CE`, as packed from `OFS1P3JX` | fail on the pin register |
| `no_cell.json` | the `clk_sram` synchronizer flop left out | fail on the missing cell |
| `no_mode.json` | the reset copy of channel A without `SRMODE` | fail on the missing parameter |
| `odd_mode.json` | the `sram_b_ce_n` pin register with `SRMODE` `1 ` | fail on the unknown mode |
| `slice_cell.json` | the synchronizer as a `TRELLIS_SLICE` | fail, its mode cannot be read |
| `absent.json` (no such file) | no netlist | fail on the missing file |
