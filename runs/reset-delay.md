# RESET_N to the SRAM control pins

The SRAM control pin registers (`OFS1P3BX ce_n_pin`, `we_n_pin`, `oe_n_pin` in `sram_ctrl`) had their preset tied low. When `RESET_N` fell, the asynchronous reset ran through the `reset_n & pll_locked` LUT, the `clk_sram` synchronizer in `reset_ctrl` and the channel's reset copy to the last fabric stage of the controls, and the pins went high only at the next `clk_sram` edge. A command launched just before that edge was still taken by the SRAM half a period later. `doc/interface.rst` allowed two `clk_sram` cycles (13.3 ns) for this, and no routed delay had been compared with it.

## Fix

The same reset that clears the controller (`rst_n`, the channel's `sram_block_rst_n[0]`) now drives `PD` of the three pin registers. It asserts asynchronously from `RESET_N` through the synchronizer and the copy flop, and it is released on a `clk_sram` edge. nextpnr-ecp5 0.11 packs each of the six registers into its `SIOLOGIC` with `OUTREG.REGSET=SET`, `SRMODE=ASYNC`, `LSROMUX=LSRMUX` and `LSRIMUX=0`, and the cell's `LSR` comes straight from the reset copy flop (`channel_a.sram_reset_copies.copies_TRELLIS_FF_Q_3/Q` and `channel_b.sram_reset_copies.copies_TRELLIS_FF_Q/Q` in the packed netlist). These pins have no input or tristate register, so nothing else uses that `LSR`. On a `DQ` pin the output, tristate and input registers share one `LSR`, and nextpnr's ECP5 packer accepts only one `LSR` net per I/O cell and reports conflicting `LSR` signals otherwise, so the `DQ` registers keep no reset. That was read from the packer, not tried.

The first synthesis had the preset on a named wire (`control_preset = !rst_n`). Yosys then named the reset copy flop after that wire, and `make constraints` failed:

    check_resets: channel_a.sram_reset_copies has 3 copy flops, fanout 1 30 35
    check_resets: FAIL channel_a.sram_reset_copies has 3 copy flops, expected 4

With `!rst_n` written straight into the port connections, the copy keeps its name:

    check_resets: channel_a.sram_reset_copies has 4 copy flops, fanout 1 30 35 82
    check_resets: PASS every channel has its own reset nets and copies

## Routed delay

`flow/signoff/reset_delay.py` walks the routed SDF back from the preset of each of the six pin registers to `reset_n$tr_io/O`, through nets, LUT arcs and the asynchronous reset of each flop. `flow/pnr.sh` runs it after the address stage check and keeps `reset_delay.txt`. On the routed seeds 1, 2 and 4 of release 1.1 (`runs/release-1.1.md`) the pins had no preset, so the check was run with `--endpoint stage`, which ends each path at the reset of the fabric stage flop that feeds the pin register and always fails:

    reset_delay: sram_b_we_n: 8.128 ns to channel_b.sram_ctrl.control_stages_TRELLIS_FF_Q_6/LSR through 2 flops
    reset_delay: sram_b_we_n: then 1.395 ns from channel_b.sram_ctrl.control_stages_TRELLIS_FF_Q_6/Q to the pin register

| Release 1.1 seed | RESET_N to stage flop reset, six pins | Worst pin | Stage flop to pin register, worst pin | Last command after the fall, assumed terms |
|---|---|---|---|---|
| 1 | 7.282 to 8.128 ns | `sram_b_we_n` | 1.395 ns | 20.9 ns |
| 2 | 7.213 to 7.571 ns | `sram_a_we_n` | 1.245 ns | 20.5 ns |
| 4 | 5.696 to 7.926 ns | `sram_a_oe_n` | 0.830 ns | 20.1 ns |

The last column adds to the routed figures the assumed input buffer (1.3 ns) and preset to Q (1.0 ns for each of three flops) of the allowance table, the 0.1 ns setup of the pin register from the SDF, the half period less the read phase (2.78 ns) after which the forwarded clock takes the command, and 4.2 ns clock to pad. On seed 2 the worst pin of that sum is `sram_a_ce_n` (7.558 + 1.539 ns). With these assumed figures the documented two cycles were never met.

With the preset, the pins rise as the reset arrives. The allowance in `doc/interface.rst` is now 20.0 ns: 1.3 ns input buffer, a routed budget of 10.8 ns, 2.0 ns for the two flops, 4.2 ns preset to pad and 1.7 ns SRAM setup and trace mismatch. The budget was set before the new path was routed. On release 1.1 the route from the reset copy to the stage flop's reset took 1.95 to 3.16 ns and the stage flop sat 0.83 to 1.68 ns from its pin register, so a route from the copy to the I/O cell was expected near 9.5 ns in all on the worst seed.

Seed 1 of the new netlist (`bash flow/pnr.sh build 1`, one thread) had not finished routing when this record was written, so the check has not yet run on a routed design with the preset, and the budget is not yet confirmed. Its router had fallen to 18,632 remaining arcs after 2,260 s and then slowed to about 130 s per thousand arcs:

    Info:     462000 |   111789     339910 |  476   524 |     18632|       6.12    2260.11|
    Info:     467000 |   114435     342264 |  519   481 |     19011|     132.27    2743.64|

## Testbench

The top-level testbench has no pad or routing delay, so its pins rise in the same time step as `RESET_N`. Its SRAM check now fails any command at an SRAM clock edge after the fall, where it waited 13.3 ns before. `reset_mid_batch` takes `+reset_align`, which lets the reset fall within 1 ns after the next command on bank A starts. A copy of the tree with the old pin registers (`PD` tied low) and this testbench fails it:

    tb: RESET_N aligned within 1 ns after a bank A command started, at 1542265.0 ns
    FAIL tb: SRAM A command while RESET_N is low at 1542267.2 ns

Without the alignment the same old design passed `reset_mid_batch`, because its reset did not fall between the launch of a command and the SRAM clock edge that took it. The design with the preset passes the aligned case, with the fall at 1542265.0 ns as well.

| Figure | Before | After |
|---|---|---|
| control pin registers | no reset | asynchronous preset from `rst_n` |
| end of the routed reset path | stage flop in front of the pin register | pin register preset |
| worst routed delay | 8.128 ns (release 1.1, seed 1, to the stage flop) | not yet routed, budget 10.8 ns |
| allowance in `doc/interface.rst` | 13.3 ns, not checked | 20.0 ns, checked on every routed seed |
| testbench window after the fall | 13.3 ns | 0 ns |
| `make constraints`, `make iologic` | PASS | PASS |
| `reset_mid_batch` with `+reset_align` | FAIL, command 2.2 ns after the fall | PASS |

## Checks run

On the final RTL: `make lint`, `make synth constraints pack iologic`, `tb/unit/memory/run.sh`, the top-level cases `basic`, `reset_mid_batch`, `reset_qspi` and `reset_during_outage` under Verilator, `flow/reset_delay_test.sh` (also seen to fail when the routed budget was raised to 13.8 ns, because `over_budget.sdf` then passed), and fault row 9 of `tests/faults/table.csv`, which `reset_mid_batch` still catches with the aligned reset.

## Not checked

The input buffer, flop preset, preset to pad and SRAM figures are assumed, because nextpnr's SDF gives no flop preset arc and no pad delay, and the preset to Q of 1.0 ns has no source here. The release of the preset into the I/O cell is listed as an `LSR` setup in the SDF, but whether nextpnr's timing report covers it was not traced. The netlist smoke test, the four-state Icarus run and the full `make test` were not run on this change. No other seed of the new netlist was started.

## Asynchronous reset only

The check passed through the `LSR` of any flop, so a path through a synchronous reset, which acts only at the next clock edge, would have been measured as if it were asynchronous. It now reads the routed netlist as well (`--netlist`, `talus_top_routed.json` in `flow/pnr.sh`) and lets a path pass only a `TRELLIS_FF` or I/O cell whose `SRMODE` is `ASYNC`. It ends at a pin register with the same mode. A missing netlist, cell or `SRMODE`, a mode other than `ASYNC` or `LSR_OVER_CE`, and a cell type without a reset mode all fail.

The cell library of the installed Yosys maps `OFS1P3BX` and `OFS1P3DX` to `TRELLIS_FF` with `SRMODE` `ASYNC`, and `OFS1P3JX` and `OFS1P3IX` with `LSR_OVER_CE`. A two-register design packed by nextpnr-ecp5 0.11 on the LFE5U-85F (pins B4 and A2, `--pack-only`) shows that the mode reaches the I/O cell:

    q_async$tr_io$IOL SIOLOGIC SRMODE ASYNC OUTREG.REGSET SET LSROMUX LSRMUX
    q_sync$tr_io$IOL SIOLOGIC SRMODE LSR_OVER_CE OUTREG.REGSET SET LSROMUX LSRMUX

On the routed seeds 1, 2 and 4 of release 1.2 (`/var/cache/talus-klt/release-12a`), every path passes the `clk_sram` synchronizer and the channel's reset copy, and both flops and all six pin registers are `ASYNC`. The delays are those that `flow/pnr.sh` reported in that run:

    reset_delay: sram_a_we_n: 9.945 ns to sram_a_we_n$tr_io$IOL/LSR (SRMODE ASYNC) through 2 flops
                 through reset_ctrl.sram_reset.stages_TRELLIS_FF_Q_1 (TRELLIS_FF, SRMODE ASYNC)
                 through channel_a.sram_reset_copies.copies_TRELLIS_FF_Q_3 (TRELLIS_FF, SRMODE ASYNC)
    reset_delay: PASS 6 pins within the 10.800 ns routed budget, every flop on the way and every pin register with an asynchronous reset

| Release 1.2 seed | Result | Worst pin | Delay | Run time of the check |
|---|---|---|---|---|
| 1 | PASS | `sram_a_we_n` | 9.945 ns | 24 s, 1.2 GB |
| 2 | PASS | `sram_a_ce_n` | 7.691 ns | 25 s, 1.2 GB |
| 4 | PASS | `sram_a_ce_n` | 9.195 ns | 26 s, 1.2 GB |

A copy of the seed 1 netlist with `SRMODE` of `channel_a.sram_reset_copies.copies_TRELLIS_FF_Q_3` set to `LSR_OVER_CE` fails, with no path left to the three bank A pins:

    reset_delay: on the reset path, channel_a.sram_reset_copies.copies_TRELLIS_FF_Q_3 (TRELLIS_FF) resets synchronously, SRMODE LSR_OVER_CE
    reset_delay: FAIL 4 problems, first: on the reset path, channel_a.sram_reset_copies.copies_TRELLIS_FF_Q_3 (TRELLIS_FF) resets synchronously, SRMODE LSR_OVER_CE

`flow/reset_delay_test.sh` adds seven netlist cases, which `tests/cases/reset_delay/netlists.py` writes into a temporary folder on every run. Each was seen to fail on a copy of the check with the matching test removed: mode never read (the six bad netlists), pin register not read (`sync_pin.json`), `LSR_OVER_CE` accepted (`sync_copy.json`, `sync_pin.json`), any cell type accepted (`slice_cell.json`), unknown modes accepted (`odd_mode.json`) and the netlist file not checked (`absent.json`, which then ended in a Python traceback).

The check does not read `LSROMUX`, so it would accept an I/O cell whose output register ignores the `LSR` net that reaches the cell. `flow/pnr.sh` has not been run with the new call. The three seeds were checked by running the same command on the release folders.
