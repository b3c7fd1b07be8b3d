# Routed delays for the reset delay check

Small SDF files in the form that nextpnr-ecp5 0.11 writes, for `flow/reset_delay_test.sh`. They are written for the test, not taken from a run. Each holds the reset path of the six SRAM control pins, from `reset_n$tr_io/O` through the `reset_n & pll_locked` LUT, the `clk_sram` reset synchronizer and the reset copy of each channel to the preset (`LSR`) of the pin register, with delays close to those of release 1.1. `clock_lines.txt` holds the two clock constraint lines of a nextpnr log that the check reads for `clk_sram`.

| File | Input | The check must |
|---|---|---|
| `pass.sdf` | worst path 10.091 ns (`sram_b_we_n`) | pass (exit 0) |
| `garbled.sdf` | an interconnect line cut short | fail on the line |
| `missing_path.sdf` | the preset of `sram_b_we_n` tied to the constant net, as before the preset | fail on the missing path |
| `over_budget.sdf` | the `sram_a_oe_n` preset net 3.5 ns longer, 12.480 ns in all | fail on the budget of 10.8 ns |
| `bad_sum.rst` | the allowance table with a total of 18.0 ns for terms that add up to 20.0 ns | fail on the table |
