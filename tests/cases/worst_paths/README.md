# Routed inputs for the worst path report

`inputs.py FOLDER` writes a small routed design in the form that nextpnr-ecp5 0.11 writes, for `flow/worst_paths_test.sh`. It is written for the test, not taken from a run, and the test writes it into a temporary folder on every run. Its `clk_trk` registers are two flops of `unit_a` feeding a third through two LUTs, a flop feeding a registered multiplier input, a block RAM output feeding a flop enable whose clock pin the clock net reaches 300 ps late, and the multiplier output feeding a flop. A `clk_sram` flop in `unit_c` sends a longer path into the `unit_a` LUTs and takes a longer one from `unit_a`, so neither may be listed.

The logs are hand-written. `routed.log` holds the two clock constraint lines, a critical path report from placement and the routed critical path reports of both clocks, in the form of the nextpnr log.

| Input | The report must |
|---|---|
| `design.sdf`, `netlist.json`, `routed.log` | rank the multiplier input first (slack 0.994 ns, one LUT), then the `unit_a` sum flop (2.856 ns), the RAM path (3.000 ns, 0.300 ns of it from the late clock pin), the counter and the multiplier output, and count one endpoint of `unit_b` under 1.0 ns |
| the same with `--match-log` | pass, the routed critical path of `routed.log` is the multiplier path |
| `other_path.log` with `--match-log` | fail, its routed critical path ends at the sum flop |
| `other_path.log` with `--match-log --tolerance 2.0` | pass as a tie, because the sum flop path (8.260 ns in the log) lies within 2.0 ns of the worst |
| `garbled.sdf` | fail on the interconnect line cut short |
| `statement.sdf` | fail on a `RECOVERY` check, which the reader does not know |
| `no_target.log` | fail, the log has no `clk_trk` target |
| `foreign.json` | fail, the block RAM has another name in the netlist |
| `inverted.json` | fail, the sum flop takes `clk_trk` inverted (`CLKMUX` `INV`) |
| `moved_clock.json` | fail, the netlist puts the RAM path's flop on `clk_sram` while the SDF drives it from `clk_trk` |
| absent SDF, netlist or log | fail on the missing file |
