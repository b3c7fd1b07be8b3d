# clk_trk reset copies and the registered fetch idle flag

Release 1.0 missed `clk_trk` on seeds 2 and 3 on channel A's `clk_trk` reset (`release-1.0.md`). In its netlist the channel synchronizer `trk_channel_reset` drives 1,608 loads in channel A and 1,612 in channel B: 1,536 flop resets and 72 LUTs. Each LUT gates the enable of a group of registers with the reset, 2,496 enables per channel in all. These are registers that a reset process of the engines, the solver or the point table assigns without a reset value, so they must hold during reset. On seed 2 the reset also ran through a LUT that engine 0 shared with the other engines (`!engine_abort && !reset`).

The same netlist showed that the four `clk_sram` copies of release 1.0 were one flop per channel with 145 loads. The copies shared one process, and yosys (`wreduce`) cut a register whose bits share an input down to one bit. The `keep` on the process did not stop it, and `check_resets.py` did not count the copies, so it passed.

The fix gives every copy of `reset_copies` its own kept process, and gives each channel 10 `clk_trk` copies: one per engine, and one each for the point table, the solver, the patch fetch, the buffer manager, the `clk_trk` side of the pulse and level synchronizers and the `clk_trk` sides of the request and response FIFOs. The corner detector runs on the sensor clock and takes no `clk_trk` reset. `check_resets.py` now follows both sets of copies, fails when a channel has fewer copies than it should, and prints each copy's fanout and the largest reset net.

The worst `clk_trk` path of seed 1 ran from the patch fetch's slot flags through its combinational `idle` and the point table's cut and abort wait into a point table state flop (1.65 ns of logic, 8.29 ns of routing). nextpnr named that flop after the buffer manager's `batch_abort`, but its source is the point table's control process. The fetch unit now registers `idle` and forces it low in the cycle after an abort. The point table reads it from the third cycle after its `engine_abort`, so a cut or an abort ends one cycle later. The buffer protocol only needs `table_busy` to fall within the return time after `batch_abort`, so its rules and the Murphi model are unchanged.

## Synthesis

The netlist came from `flow/synth.ys` on the RTL of commits 3b56896 and 9915c3d. `make synth` then failed, as it must, on the new log check, because `engine_pass` and `engine_core` still have conflicting drivers:

    check_synth_log: engine_core.n has multiple conflicting drivers on 32 bits
    check_synth_log: engine_pass.s has multiple conflicting drivers on 32 bits
    check_synth_log: FAIL 2 signals have multiple conflicting drivers

The constraint and reset checks were run on that netlist (`talus_top.json.rejected`) by hand:

    check_resets: channel_a.sram_reset_copies has 4 copy flops, fanout 1 30 35 79
    check_resets: channel_a.trk_reset_copies has 10 copy flops, fanout 11 65 88 117 117 118 118 151 239 594
    check_resets: channel_a.trk_channel_reset resets 1 in both channels, 1709 in channel_a, 19 in unplaced, 188 of them through a LUT
    check_resets: largest reset net fanout 594, from channel_b.trk_reset_copies.copies_TRELLIS_FF_Q_9
    check_resets: PASS every channel has its own reset nets and copies

On the release 1.0 netlist the new `check_resets.py` fails with `sram_reset_copies has 1 copy flops, expected 4` and `trk_reset_copies has 0 copy flops, expected 10` for each channel.

| Figure, per channel | Release 1.0 | After |
|---|---|---|
| `clk_trk` copy flops | 0 | 10 |
| largest `clk_trk` reset net | 1,612 loads (synchronizer) | 594 loads (buffer manager copy) |
| engine copy | none | 117 to 119 loads, 104 flop resets and 13 or 14 LUTs |
| point table, solver, fetch copies | none | 239, 88 and 151 loads |
| `clk_sram` copy flops | 1, 145 loads | 4, with 1, 30, 35 and 79 loads |
| flop resets reached through a LUT | 188 | 188 |
| `LUT4` and `TRELLIS_FF` of the design | 37,088 and 52,925 | 37,056 and 52,961 |

The 188 resets behind a LUT (64 in `engine_core`, 32 in `engine_pass`, 61 in the solver and 31 in the point table) and the enable LUTs stay, now inside each block. They come from logic that combines the reset with another condition such as `engine_abort`, and from registers held without a reset value. Moving those registers into processes without a reset removes the enable LUTs.

## Tests

`make lint`, `tb/unit/memory/run.sh`, `tb/unit/buffers/run.sh` and the top-level cases `basic`, `clock_loss_tracking`, `reset_mid_batch` and `cutoff_early` under Verilator pass with both changes.

## Not checked

The design has not been placed and routed, so the effect on the four seeds is not known. No testbench assertion checks that the point table waits at least two cycles after `engine_abort` before it reads the fetch's `idle`. The rest of CI (`make test`) was not run. Its synthesis step fails on the log check until the conflicting drivers are removed.
