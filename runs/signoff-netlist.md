# Netlist smoke test

```
bash flow/signoff/netlist_smoke.sh verilator four_state
```

## Cause of the divergence at the seeding block

The netlist runs of commit `1a287c8` sent a block without a batch after frame 1, one block before the RTL failed, and the seeding batch seemed never to finish. The cause is the cell model, not the RTL or the synthesis. yosys 0.69 ships `DP16KD` in `ecp5/cells_sim.v` as an empty black box:

```
(* blackbox *)
module DP16KD(
  ...
	parameter INIT_DATA = "STATIC";
endmodule
```

The netlist simulation therefore built and ran with every one of its 126 block RAMs reading nothing, zero under Verilator and `z` under Icarus. The candidate tables, line buffers, record buffers, FIFOs and patch buffers all sit in block RAMs, so the first block that needs the candidate table (the seeds after frame 0) went out empty.

The RTL was checked for the other usual causes as well. No latch is inferred, and no flop relies on an initial value. yosys reports 64 `multiple conflicting drivers` warnings, all for the integer loop indices `s` of `engine_pass.v` and `n` of `engine_core.v`, each shared by several clocked `always` blocks. They drive no logic, so they do not change the netlist, but each block should have its own index.

## Fix

`flow/signoff/netlist_smoke.sh` now copies `cells_sim.v` into the build folder without the black box and takes `DP16KD` from `tb/signoff/dp16kd.v`. The model covers what `synth_ecp5` maps in this design (equal port widths of 4, 9 and 18 bits in `READBEFOREWRITE` mode, and the 36-bit write and read pair with byte enables) and stops on any other configuration or on initial contents. Every `DP16KD` of the netlist falls in those shapes, with its reset pins tied low:

| Width | Write mode | Count |
|---|---|---|
| 36 (write A, read B) | - | 72 |
| 18 | `READBEFOREWRITE` | 36 |
| 9 | `READBEFOREWRITE` | 12 |
| 4 | `READBEFOREWRITE` | 6 |

Before each run the model is checked against the RTL. `tb/signoff/ram_check_design.v` (the `ram_2c` widths of the design on two clocks, both corner line buffers and a one-clock memory that reads the old word) is synthesized to 22 `DP16KD` and run beside its RTL under Icarus:

```
netlist_smoke: DP16KD model matches the RTL on 22 block RAMs, 259929 reads match
```

The check was seen to fail on three planted faults:

| Model | Reads that differ |
|---|---|
| yosys's black box | 259,830 of 259,929 |
| 36-bit halves swapped | 66,606 |
| 9-bit lane mask and read picked by address bit 2 instead of 3 | 33,483 |

Its first version also failed on a race in the testbench, where the read address changed on a write clock edge. The read clock now runs on half nanoseconds. In the model used for the run below, the test for initial contents read a continuous wire at time zero and could miss them. None of the 126 `DP16KD` of this netlist has a non-zero `INITVAL`, and the test now reads a parameter (`6ba4c13`) and was seen to stop on one.

The script also lists the cell types of the netlist and fails on a type that no model file defines, and drops the second include of `cells_ff.vh` and `cells_io.vh` from its copy, which Icarus rejected as duplicate modules.

## Result

The run used a clean export of commit `f9a6e70` with the scripts and models of `a8e78c4`, yosys 0.69 and Verilator 5.046.

```
netlist_smoke: synthesized in 263 s, 105351 cell instances
netlist_smoke: cells 10641 CCU2C, 126 DP16KD, 1 EHXPLLL, 36695 LUT4, 110 MULT18X18D, 4 ODDRX1F, 148 TRELLIS_DPR16X4, 57626 TRELLIS_FF, 76 \$_TBUF_
netlist_smoke: simulation built in 616 s
video 0: frame 1 done, 64 active lines, block of frame 0 with flags 00000000, 4 records, 4 live
video 1: frame 1 done, 64 active lines, block of frame 0 with flags 00000000, 6 records, 6 live
PASS tb_top: 2 and 2 frames, 8384 and 8384 words, 7 writes, 1 reads, 0 resets
netlist_smoke: PASS four_state on the synthesized netlist in 577 s
```

| Run | Case | Result | Simulated | Wall time |
|---|---|---|---|---|
| `1a287c8`, black box `DP16KD` | `basic` | block without a batch after frame 1 | 1.24 ms | 8.5 min |
| `f9a6e70`, `dp16kd.v` | `tests/cases/four_state`, 2 frames | every word matched, seeds of frame 0 on both channels | 1.34 ms | 9.6 min |
| `f9a6e70`, `dp16kd.v` | `tb/signoff/cases/four_state`, 3 frames | every word matched, tracked points of frame 1 on both channels | 1.32 ms and drain | 16.8 min |

`tests/cases/four_state` has two frames, so its last block carries the seeds of frame 0 and no tracked point reaches the video port. The built netlist simulation was therefore also run on the three-frame case of the four-state check, through the script's last step:

```
VERIFY_BUILD=build/signoff/netlist SIM_TAG=netlist RTL_FILES="<netlist and models>" \
    bash tb/top/run_case.sh verilator tb/signoff/cases/four_state
```

```
video 0: frame 2 done, 64 active lines, block of frame 1 with flags 00000000, 4 records, 4 live
video 1: frame 2 done, 64 active lines, block of frame 1 with flags 00000000, 6 records, 6 live
PASS tb_top: 3 and 3 frames, 12608 and 12608 words, 7 writes, 1 reads, 0 resets
- Verilator: $finish at 2ms; walltime 1007.838 s; speed 2.092 us/s
```

The block after frame 2 carries the points tracked from frame 0 into frame 1 through the engines, the solvers and the point table, and matches the model word for word on both channels.

## Not checked

`basic` was not run on the netlist, so the bar of `signoff.rst` (the `basic` case on the netlist) is not yet met. It simulates 8 ms, which at 2.3 us a second would take about an hour. Reset of a single domain and clock loss were not tried on the netlist. An Icarus build of the netlist with the same models got past parsing without the duplicate-module errors, but had not finished elaborating after 20 minutes (1.3 GB) and was stopped, so no Icarus run exists. A block RAM read on the same edge as a write to the same address through the other port returns the old word in the model, while the device leaves it undefined.
