# Netlist smoke test

```
make signoff-netlist signoff-netlist-clock-loss signoff-netlist-reset signoff-netlist-reset-qspi
```

The four targets run `flow/signoff/netlist_smoke.sh verilator CASE` for `basic`, `clock_loss_tracking`, `reset_mid_batch` and `reset_qspi` on the netlist of `build/synth/talus_top.json`. The first of them to start runs `flow/signoff/netlist_build.sh`, which checks the project's own cell models against the RTL they stand for, writes the netlist as Verilog and builds it under Verilator with those models, while the others wait. Each case then runs through `tb/top/run_case.sh`, which judges it against the model as for the RTL. You can name another case, or `icarus`, on the command line.

## Reset of the QSPI front end alone

### Cause

`reset_qspi` stood for the reset of one domain alone, but it pulls `RESET_N`, which resets every domain at once. The specification has two resets of one domain. The sensor side of one channel is reset by a loss of its clock, which `clock_loss_tracking` runs on the netlist. The QSPI front end is cleared by `CS_N` high, and in the top-level cases that only ever happened after whole transfers, which leave the bit counter at an even count. No case cut a transfer short while the channels ran, on the RTL or on the netlist.

### Fix

`tb_top.v` takes `+qspi_cuts=1`, which puts a transfer that `CS_N` cuts short before every host access and starts the access 2 ns after `CS_N` rose. Cut writes of `SCRATCH` (1 to 13 clocks) alternate with cut reads of `ID` (1 to 21 clocks). `reset_qspi` sets it in its `plusargs.txt` and adds 25 accesses in camera A's frames 3 and 4, while both channels forward and track. Its `RESET_N` part is kept, because the design review table cites it for the system reset with `SCLK` stopped. `make signoff-netlist-reset-qspi` runs the case on the netlist, and `make signoff` runs it beside the other three netlist cases (`-j9`).

| | Before | After |
|---|---|---|
| resets in `reset_qspi` | one `RESET_N` pulse, every domain | the same pulse, and 57 resets of the QSPI front end alone, 25 of them while both channels track |
| access right after a `CS_N` reset, top level | none | 57, each 2 ns after `CS_N` rose |
| netlist cases in `make signoff` | three | four |

On the RTL the case passed in 124 s of simulation (8 ms simulated), 240 s with the model and the Verilator build on one core:

```
tb: all 58 events applied (37 writes, 20 reads, 1 resets) at 4430822.0 ns
tb: 29 writes and 28 reads cut by CS_N, each followed 2 ns later by an access
video 0: all 67482 expected tokens matched at 5218581.2 ns
video 1: all 76323 expected tokens matched at 5573077.7 ns
PASS tb_top: 6 and 6 frames, 66432 and 75136 words, 37 writes, 20 reads, 1 resets
```

### Results on the netlist

The runs used a clean export of commit 2348ae0 with the release 1.1 netlist (SHA-256 `922345f3...`, the netlist of the runs below), yosys 0.69 and Verilator 5.046. The clean netlist and the planted one below each had their own build folder, and the two were started together on four cores:

    SIGNOFF_BUILD=<folder> NETLIST_JSON=<netlist> bash flow/signoff/netlist_smoke.sh verilator reset_qspi

```
netlist_build: simulation built in 1416 s
tb: RESET_N low for 500 ns at 1112250.0 ns
tb: all 58 events applied (37 writes, 20 reads, 1 resets) at 4430822.0 ns
tb: 29 writes and 28 reads cut by CS_N, each followed 2 ns later by an access
video 0: all 67482 expected tokens matched at 5218581.2 ns
video 1: all 76323 expected tokens matched at 5573077.7 ns
video 1: frame 5 done, 96 active lines, block of frame 3 with flags 00000000, 18 records, 18 live
PASS tb_top: 6 and 6 frames, 66432 and 75136 words, 37 writes, 20 reads, 1 resets
netlist_smoke: PASS reset_qspi on the synthesized netlist in 5189 s
```

| Run | Result | Simulated | Wall time |
|---|---|---|---|
| build of the clean netlist | cell model checks pass, 107,033 cells | none | 23.6 min, beside the build of the planted netlist |
| `reset_qspi` | every read matched the model, all 67,482 and 76,323 expected tokens matched, both channels tracked in frames 3 to 5 (14 to 18 records a block) while the cuts ran | 6.36 ms and drain (8 ms) | 86.5 min |
| build and case, as the script saw them | pass | | 112.6 min |

### Planted netlist fault

A copy of the netlist JSON had the `LSR` of one flop tied to `0`. It is bit 0 of the bit counter of `qspi_slave`, which synthesis renamed (`qspi_slave.read_start_LUT4_Z_D_LUT4_Z_1_C_LUT4_D_C_TRELLIS_FF_Q_CE_LUT4_Z_D_CCU2C_S1_S0_LUT4_Z_D_TRELLIS_FF_Q`). It was found as the counter flop clocked by `qspi_sclk`, cleared by `qspi_cs_n` and fed by its own output through an inverter. The flop then keeps its value when `CS_N` rises, so a transfer that stops after an odd number of clocks shifts the next one by a nibble. Whole transfers leave that bit at 0 and do not show the fault.

| Case on the planted netlist | First failure | Wall time |
|---|---|---|
| `reset_qspi` | `FAIL video 0: expected 3000, got 0000 at frame 0, embedded line 0, word 128, 254181.2 ns`, the block after camera A's first frame is longer than the `WIDTH` of 128 that the host wrote, because the settings writes after the cuts went astray | 23.8 min to build, then 170 s |
| the same scenario without `plusargs.txt`, so with whole transfers only | PASS, every read and all 67,482 and 76,323 expected tokens matched | 87.5 min on the same build |

The case as it stood before the cuts therefore passes on this netlist, and the cuts are what catch the fault.

### Not checked

- `make signoff-netlist-reset-qspi` was not run through make. The runs called the script with `NETLIST_JSON` as the target does, and `make -n` prints the same command. `make signoff` from a clean checkout has not run the four cases together.
- The planted netlist was run on `reset_qspi` with and without the cuts only. That `basic`, `clock_loss_tracking` and `reset_mid_batch` miss the fault too rests on the clock counts of whole transfers, as in the run without the cuts.
- Each cut is followed by an access 2 ns later only. Longer `CS_N` high times between a cut and an access run in the directed test `qspi_reset`, not at the top level.

## Clock loss and system reset on the netlist

### Cause

The smoke test ran `basic` only, and it synthesized the RTL again with its own yosys command rather than simulating the netlist that place and route reads. Synthesis merges flops with equal inputs, and it had already merged the reset synchronizers of the two channels once, yet no netlist run covered a reset or a clock loss. A merge of that kind passes `basic`, which has neither.

### Fix

`netlist_build.sh` now reads `build/synth/talus_top.json`, the output of `make synth`, and writes it as Verilog with `read_json` and `write_verilog -noattr` (9 s, 101,147 cells). `netlist_smoke.sh` keys the build on the netlist, the testbench, the cell models and the build script, and builds under a lock, so the three cases of `make signoff` share one build. `tb/top/run_case.sh` takes `SIM_PREBUILT` to run that build as it is, so that it never compiles the netlist again with the RTL options. `make signoff` runs the three targets beside the seeds and raises `-j6` to `-j8`.

`clock_loss_tracking` stops camera A's clock at line 4 of frame 3, while both channels track, and compares camera B word for word throughout. `reset_mid_batch` pulls `RESET_N` low for 5 us in mid-batch while camera A writes its pyramid, and the testbench fails on any SRAM command or video output while `RESET_N` is low.

| | Before | After |
|---|---|---|
| netlist that is simulated | a second synthesis inside the smoke test (about 6 min) | `build/synth/talus_top.json` of `make synth`, written as Verilog in 9 s |
| cases on the netlist in `make signoff` | `basic` | `basic`, `clock_loss_tracking`, `reset_mid_batch` |
| simulation builds in `make signoff` | one | one, shared by the three cases |
| resets and clock loss on the netlist | none | a system reset in mid-batch, a loss and return of camera A's clock |

### Results

The runs used a clean export of commit `4fb9b8e` with the release 1.0 netlist (`make synth` of the RTL of `d7af26d`, which is the RTL of `4fb9b8e`, so `flow/stage.sh` found it up to date), yosys 0.69 and Verilator 5.046, started together:

```
make -j2 signoff-netlist-clock-loss signoff-netlist-reset
```

```
netlist_smoke: reset_mid_batch waits for the netlist build
netlist_smoke: clock_loss_tracking waits for the netlist build
netlist_build: netlist written in 9 s, 101147 cell instances
netlist_build: simulation built in 804 s
netlist_smoke: verilator simulation of .../build/synth/talus_top.json is up to date
netlist_smoke: PASS reset_mid_batch on the synthesized netlist in 2319 s
netlist_smoke: PASS clock_loss_tracking on the synthesized netlist in 3784 s
```

```
sensor 0: clock stops at 3044256.2 ns for 20000.0 ns
tb: camera A resumed header 232.6 us after the clock returned, limit 1984.0 us
video 0: frame 4 done, 96 active lines, block of frame 3 with flags 00000009, 0 records, 0 live
video 1: frame 3 done, 96 active lines, block of frame 2 with flags 00000000, 16 records, 16 live
video 1: all 76582 expected tokens matched at 5573077.7 ns
PASS tb_top: 6 and 6 frames, 63104 and 75392 words, 19 writes, 1 reads, 0 resets
```

```
tb: RESET_N low for 5000 ns at 1542250.0 ns
tb: camera B FV rises 2002.5 ns after RESET_N rose
video 1: frame 3 done, 96 active lines, block of frame 4095 with flags 00000008, 0 records, 0 live
video 0: all 89456 expected tokens matched at 3700581.2 ns
video 1: all 102959 expected tokens matched at 3708899.7 ns
PASS tb_top: 8 and 8 frames, 88064 and 101376 words, 26 writes, 1 reads, 1 resets
```

| Case | Result | Simulated | Wall time |
|---|---|---|---|
| build, shared | cell model checks pass, 101,147 cells | none | 13.4 min |
| `clock_loss_tracking` | every token matched on both channels, camera A's resumed header 232.6 us after the return, camera B unchanged across camera A's loss | 6.4 ms and drain (8 ms) | 63.1 min |
| `reset_mid_batch` | every token matched on both channels, no SRAM command or video output while `RESET_N` was low, camera B's frame 3 forwarded 2 us after the reset, tracking after it | 4.0 ms and drain (5 ms) | 38.6 min |
| both together, as `make` saw them | pass | | 77.5 min |

The later commit `63078df` changes the sensor model (a clock that starts late) and the list of status reads that the testbench prints, so a release run rebuilds the simulation. Neither change applies to these two cases.

### Planted netlist faults

A copy of the same netlist was edited in two places and built with the same Verilator command (9.7 min). The two flops of channel B's sensor-side reset synchronizer take their `LSR` from channel A's net, as if synthesis had merged the two synchronizers, and the two flops of the SRAM-side synchronizer have their `LSR` tied low, so `RESET_N` no longer reaches the SRAM domains. Each case exercises one of the faults and was run on that build to its first failure:

| Case | First failure | Wall time |
|---|---|---|
| `clock_loss_tracking` | `FAIL video 1: expected 0002, got 0003 at frame 3, embedded line 0, word 2` at 3.59 ms, the frame number of camera B's header after camera A's loss | 28.2 min |
| `reset_mid_batch` | `FAIL tb: SRAM B command while RESET_N is low at 1542253.9 ns` | 12.0 min |

### Not checked

- The netlist cases ran on the release 1.0 netlist and the testbench of `4fb9b8e`. `make signoff` from a clean checkout has not run them yet.
- `basic` was not run again through the new build script. It passed on the netlist of the earlier script (results below), and the release run of `make signoff-netlist` is still needed.
- No Icarus run of the full netlist exists, for the reason given under the earlier results below.
- The netlist runs cover a system reset and a clock loss with its return. A late clock start, a reset during an outage, a clock return at its worst phase and a reset of the QSPI domain alone run on the RTL only.
- Only camera A's clock is stopped, so a merge that made channel A follow channel B's clock-loss reset would pass. The planted fault moved channel B onto channel A's reset, which this case catches.

## A clock loss that aborts a batch, a late clock start and a loss of camera B

Runs of 2026-12-21 on the netlist of release 1.1 (`build/synth/talus_top.json` of the second release run, byte-identical to that of the third, SHA-256 `922345f3...`), with the netlist simulation built from the sources of commit abd464f (the same build key), outside `make release`:

    SIGNOFF_BUILD=<folder> NETLIST_JSON=<netlist> bash flow/signoff/netlist_smoke.sh verilator CASE

| Case | Result | What it adds |
|---|---|---|
| `clock_loss_tracking`, stop at line 293 of frame 2 | PASS, 5,081 s | camera A's clock stops at 2,630.3 us, while channel A's batch runs, so the batch is aborted on the netlist. Camera A's resumed header 232.6 us after the return, camera A's 76,323 and camera B's 76,582 expected tokens matched word for word |
| `clock_late_start` | PASS, 2,244 s | camera B's clock starts after reset: all 33 host events applied (20 writes, 13 reads of the status and loss registers), 63,970 and 63,710 expected tokens matched |
| `clock_return` | PASS, 5,267 s | camera B's clock stops at 1,440.0 us (line 10 of frame 1) for 15 us, so a loss of camera B runs on the netlist. Camera B's resumed header 232.0 us after the return, camera B's 64,882 and camera A's 76,842 expected tokens matched word for word |

The earlier version of `clock_loss_tracking`, which the first release run simulated on the netlist, stopped camera A after channel A's batch had ended (`abort-wait-check.md`). From commit abd464f the case aborts a running batch, and `make release` runs that version.

## Pin cells of the registered I/O

Every registered pin is now an instantiated I/O register, every DQ and QSPI line a `BB`, and every sensor input passes through a `DELAYG`. The netlist therefore holds 76 `TRELLIS_IO` and 28 `DELAYG` that the smoke test had never simulated, and the generic `$_TBUF_` cells of the earlier runs are gone. The script as it stood at `ac70509` synthesized the design and then stopped in Verilator:

```
netlist_smoke: cells 10639 CCU2C, 28 DELAYG, 126 DP16KD, 1 EHXPLLL, 37160 LUT4, 110 MULT18X18D, 4 ODDRX1F, 148 TRELLIS_DPR16X4, 52919 TRELLIS_FF, 76 TRELLIS_IO
%Error-UNSUPPORTED: .../talus_top_netlist.v:1298265:6: Unsupported: tristate in top-level IO: 'T'
%Error: Exiting due to too many errors encountered; --error-limit=50
netlist_smoke: FAIL verilator
```

The cause is the `TRELLIS_IO` of yosys 0.69 (`ecp5/common_sim.vh`). It copies `T` into a register through `if (T === 1'bz)`, and that comparison makes Verilator treat `T` as a tristate port, which it refuses. Under Icarus the same block runs only when `T` changes, so a pad whose `T` is set at time zero and held reads `x` instead of `z`. The library also pulls in `cells_ff.vh` and `cells_io.vh`, whose `BB` and pin register wrappers have the same names as the models in `tb/models`.

`tb/signoff/trellis_io.v` now stands in. It drives the pad while `T` is low and always reads the pad back on `O`, which is what `BB` maps to (`DIR` `BIDIR`), and it stops the run on any other direction. The script joins `common_sim.vh`, `ccu2c_sim.vh` and `cells_sim.v` into one file without `DP16KD`, `TRELLIS_IO` and the includes, and stops if any of them is still there or if `LUT4`, `CCU2C`, `TRELLIS_FF` or `TRELLIS_DPR16X4` went missing. The pin registers reach the netlist as `TRELLIS_FF`, and yosys's model of it starts the `OFS1P3BX` flops high (`REGSET` `SET`) as `tb/models` does.

`DELAYG` is simulated by `tb/models/delayg.v`, the model of the RTL run, as a fixed delay of `DEL_VALUE` taps of 25 ps (1.8 ns at 72 taps). A pass-through would also sample the right pixel, because the sensor model changes its outputs 1 ns after `PCLK`. The fixed delay was kept so that the capture flops see the sensor data at the same time in both runs.

### Check of the pin model

`tb/signoff/io_check_design.v` holds the two pin shapes of the design beside two delayed sensor inputs. One is an SRAM data pin without reset, and the other a QSPI pin whose clear resets the data flop and sets the tristate flop at once. It synthesizes to 2 `TRELLIS_IO`, 2 `DELAYG` and 8 `TRELLIS_FF`. `tb/signoff/io_check.v` runs it beside the RTL with the `tb/models` cells under Icarus for 20,000 cycles of 10 ns against a 12.5 ns sensor clock. A copy of the outside device on each pad drives it at random, sometimes against the design, and the clear toggles at random times. Pads and outputs are compared in four states every 0.5 ns. Verilator then elaborates the same testbench.

```
netlist_smoke: TRELLIS_IO model matches the BB of the RTL on 2 pins and 2 delayed inputs, 399991 samples match
```

Of those samples, 133,059 had the pad floating, 137,732 driven by the design alone and 29,096 in contention, and 2,333 sensor edges fell within the input delay of the next clock edge. The check was seen to fail on each planted fault:

| Planted fault | How it was run | Result |
|---|---|---|
| `T` read inverted | the check alone, and the script on a copy of the tree | 398,631 of 399,991 samples differ |
| `O` taken from `I` while the design drives | the check alone | 82,263 samples differ, because the fault shows only in contention |
| `DEL_VALUE` 0 in the synthesized check netlist | the check alone | 20,603 samples differ |
| yosys's `TRELLIS_IO` | the script on a copy of the tree | Icarus passes, Verilator stops on `tristate in top-level IO: 'T'` |
| `TRELLIS_IO` left in the joined library | the script on a copy of the tree | stops before the checks |
| `trellis_io.v` left out of the models | the cell list step on this netlist | `FAIL no simulation model for TRELLIS_IO` |

### Block RAM output register and registered multipliers

The FIFOs now instantiate `DP16KD` with `REGMODE_B` `OUTREG` (4 of the 126 block RAMs), and all 110 `MULT18X18D` carry input and output registers. The existing checks already cover both. The block RAM check synthesizes a `fifo_ram` with the output register (24 `DP16KD` now, 288,613 reads match), and the multiplier check compares `track_mult` with `track_mult_block` cycle by cycle. Both fail when the model ignores the enable of that register:

| Planted fault | Result |
|---|---|
| `dp16kd.v` loads the port B output register without `OCEB` | 5,737 of 288,613 reads differ |
| `mult18x18d.v` loads every register without its `CE` | 1,629 of 4,000 registered cycles differ |

No fault was found in `dp16kd.v` or `mult18x18d.v`, so they are unchanged.

## Result

The runs used commit `6a452eb` (RTL of `ac70509`), yosys 0.69 and Verilator 5.046. The script built the netlist simulation on `four_state`, and the same build then ran the three-frame four-state case and `basic` through the script's last step:

```
VERIFY_BUILD=build/signoff/netlist SIM_TAG=netlist RTL_FILES="<netlist and models>" \
    bash tb/top/run_case.sh verilator CASE
```

```
netlist_smoke: synthesized in 362 s, 101211 cell instances
netlist_smoke: simulation built in 664 s
PASS tb_top: 2 and 2 frames, 8384 and 8384 words, 7 writes, 1 reads, 0 resets
netlist_smoke: PASS four_state on the synthesized netlist in 646 s
```

```
video 0: frame 5 done, 96 active lines, block of frame 4 with flags 00000000, 19 records, 19 live
video 1: all 76582 expected tokens matched at 5573077.7 ns
video 1: frame 5 done, 96 active lines, block of frame 4 with flags 00000000, 20 records, 20 live
PASS tb_top: 6 and 6 frames, 75648 and 75392 words, 19 writes, 2 reads, 0 resets
- Verilator: $finish at 8ms; walltime 3915.443 s; speed 2.152 us/s
run_case: PASS basic (verilator)
```

| Run | Case | Result | Simulated | Wall time |
|---|---|---|---|---|
| `ac70509`, scripts as they were | `tests/cases/four_state` | Verilator refuses the vendor `TRELLIS_IO` | none | 7.4 min to the error |
| `6a452eb` | `tests/cases/four_state`, 2 frames | every token matched, seeds of frame 0 on both channels | 0.69 ms and drain | 10.8 min |
| `6a452eb` | `tb/signoff/cases/four_state`, 3 frames | every token matched, points of frame 1 tracked on both channels | 1.32 ms and drain (2 ms) | 14.8 min |
| `6a452eb` | `basic`, 6 frames of 128x96 on drifting clocks | every token matched on both channels, 87 and 86 records | 6.36 ms and drain (8 ms) | 65.3 min |
| clean export of `a3fceec` | `tests/cases/four_state`, whole script | every token matched | 0.69 ms and drain | 24.2 min, 9.3 min of it simulating |

`basic` passes on the netlist, which is the bar of `doc/signoff.rst` for the netlist smoke test. The blocks of frames 1 to 4 carried tracked points (16 to 20 records a block), so the engines, solvers, point table and the registered multipliers and FIFO block RAMs were all exercised. These runs were made in the working tree at `6a452eb`, and `basic` ran on the simulation built for `four_state` rather than through `make signoff-netlist` in one go. The steps are the same. A clean export of `a3fceec` (same scripts and models) then ran the whole script on `four_state` and passed, but `make signoff-netlist` on `basic` from a clean checkout is still needed for the release.

## Not checked

- Reset of a single domain and clock loss were not run on the netlist in these runs. They were run later (see the clock loss and system reset runs above).
- yosys's `TRELLIS_FF` starts every flop at its reset value, whatever its `GSR` setting, so a netlist run cannot show a flop that depends on a start value. That is left to the four-state run of the RTL (`make signoff-four-state`).
- The netlist run has no delays but the fixed `DELAYG` one. The input delay is simulated at its nominal tap only, and the setup and hold of the pins are left to the timing reports.
- `TRELLIS_IO` is modelled for `BIDIR` only, without pull modes. Under Verilator, which has two states, a pad in contention or left floating shows no `x` or `z`, so those cases are checked under Icarus only.
- No Icarus run of the full netlist exists. Earlier it had not finished elaborating after 20 minutes and was stopped, and it was not tried again.
- A block RAM read on the same edge as a write to the same address through the other port returns the old word in the model, while the device leaves it undefined.

## Earlier runs: block RAM black box

### Cause of the divergence at the seeding block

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

### Fix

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

### Result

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
