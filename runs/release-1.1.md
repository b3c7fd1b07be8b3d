# Release 1.1 sign-off

Release 1.1 adds each point's final weighted residual and iteration count to its record (record format 2, `ID` `0x7A1C_0002`), gives the `clk_trk` reset copy flops per engine and block, registers the fetch unit's idle flag, and runs two more cases on the netlist. Its RTL is that of commit fe01e10.

## First run

The first run was made from a clean clone of commit fe01e10 into `/var/cache/talus-klt/release-11`, with `build/` inside the clone:

    git clone /work/main release-11 && cd release-11 && make release

`make release` built the netlist, then ran `make test` beside `make signoff`. Every step passed but one. Seed 3 placed normally but did not converge in routing: after 40 minutes it had routed 110,000 of 283,000 arcs with 229,000 overused wires, against 480,000 arcs and 23,000 overused wires on seed 1 at the same time, and it gained about 4,000 arcs in the following 10 minutes. It was stopped after 6,007 s of place and route, 1.3 times the slowest routed seed of release 1.0, with 121,000 arcs processed and 229,063 wires still overused. The timing summary reported it as failing and passed seeds 1, 2 and 4. The crossing step then had no routed design for seed 3 and failed, so `make release` ended with `make: *** [Makefile:118: release] Error 2` instead of its last line.

    seed 3: Info:     112000 |    27813      84186 |  555   445 |    228885|     162.79    2612.08|

The flow now stops a seed that has not finished after 6,000 s (`PNR_LIMIT` in `flow/pnr.sh`), and the crossing step checks every seed that finished routing and fails unless the committed seed and one other are among them (commit 6460e3b). The same netlist was then run again (see Second run and Third run below).

## Timing

Every seed used `flow/pnr.sh` with the static placer, the real pins and no floorplan, without an allow-fail or allow-unconstrained option.

| Clock | Target | 1.0 seed 1 | 1.0 seeds 2, 3, 4 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| `clk_trk` | 90.00 MHz | 100.59 | 82.70, 87.94, 92.75 | 96.74 MHz | 97.32 MHz | not routed | 93.95 MHz |
| `clk_sram` | 150.01 MHz | 161.34 | 150.97, 180.38, 171.44 | 200.80 MHz | 193.16 MHz | not routed | 198.10 MHz |
| `cam_a_pclk` | 80.00 MHz | 87.71 | 88.75, 92.98, 94.87 | 99.26 MHz | 92.68 MHz | not routed | 90.04 MHz |
| `cam_b_pclk` | 80.00 MHz | 93.55 | 89.61, 82.64, 86.97 | 86.14 MHz | 89.14 MHz | not routed | 89.85 MHz |
| `qspi_sclk` | 50.00 MHz | 173.61 | 189.07, 165.73, 186.95 | 196.62 MHz | 175.13 MHz | not routed | 202.43 MHz |
| hold violations | | 0 | 0, 0, 0 | 0 | 0 | | 0 |
| run time | | 3,001 s | 3,541, 4,465, 2,223 s | 4,125 s | 2,754 s | stopped | 2,816 s |

Seeds 1, 2 and 4 meet every clock with no hold violation, pack their bitstreams (1,714,881 bytes for seed 1) and pass the I/O register check (100 input, 153 output and 76 tristate registers and 28 input delays) and the address stage check. Release 1.0 met on seeds 1 and 4. The sixth run (`pnr-sixth.md`), with the serial residual coder, met on all four seeds.

| Seed | Clock | Worst path | Logic | Routing |
|---|---|---|---|---|
| 1 | `clk_trk` | a `clk_trk` reset copy of channel A to a buffer manager enable, 74 tiles | 1.84 ns | 8.50 ns |
| 2 | `clk_trk` | the same copy to a solver enable | 1.84 ns | 8.44 ns |
| 4 | `clk_trk` | the point table's `engine_abort` to an engine's result logic | 1.65 ns | 8.99 ns |
| 1 | `cam_b_pclk` | corner detector `ey_s6` to `yy_s7`, 89 tiles | 3.46 ns | 8.15 ns |
| 2 | `cam_a_pclk` | `FV` I/O register to the capture, 132 tiles | 2.22 ns | 8.57 ns |
| 1 | `clk_sram` | `sram_ctrl` free count to `read_go` | 1.58 ns | 3.40 ns |

The buffer manager's `clk_trk` reset copy drives 594 flop resets and enables, and it is the worst path of seeds 1 and 2 with 0.8 ns to spare. A second copy would split it.

## Growth against release 1.0

The full design, seed 1 of each release, counted from the routed design. A unit's count holds the cells named after it. The carry cells that nextpnr adds (about 6,000) carry no unit name and are counted in the device only.

| Cells | Release 1.0 | Release 1.1 | Growth |
|---|---|---|---|
| engine 0 of channel A, `TRELLIS_COMB` | 4,826 | 5,254 | +8.9% |
| engine 0 of channel A, flops | 4,447 | 4,679 | +5.2% |
| engine, `DP16KD` and `MULT18X18D` | 6 and 11 | 6 and 12 | +1 multiplier |
| point table of channel A, `TRELLIS_COMB` and flops | 1,221 and 729 | 1,281 and 794 | +4.9% and +8.9% |
| point table, `DP16KD` | 3 | 4 | +1 |
| forwarder of channel A, `TRELLIS_COMB` and flops | 141 and 145 | 137 and 133 | none (RTL unchanged) |
| device, `TRELLIS_COMB` | 65,224 (78%) | 69,184 (83%) | +6.1% |
| device, flops | 52,596 | 54,760 | +4.1% |
| device, `DP16KD` and `MULT18X18D` | 126 and 110 | 128 and 118 | +2 and +8 |

The engines grow by under a tenth, as the requirements estimate, and the forwarder does not grow, because it already carried 96-bit records. Out of context an engine grew by 3.8% `TRELLIS_COMB` with the first, serial coder (`ooc-residual.md`). The parallel coder of each context, a priority encoder and a shifter, adds about 130 LUTs per context, which is most of the difference.

## Simulation and checks

| Check | Result | Figures | Release 1.0 |
|---|---|---|---|
| CI half (`make test`) | PASS | 40 passed, 0 failed | failed on the directed test's file list |
| self-test | PASS | every planted fault caught, the renamed crossing included | PASS |
| `full_length` | PASS | batches of 9.88 to 9.92 ms, 60.2 to 60.4% of their window | the same to 0.1 us |
| `worst_rate` | PASS | batches of 14.15 to 14.17 ms, 86.1 to 86.4% of their window, at least 2,226 us left, 80 M SRAM words/s | the same to 0.1 us |
| coverage | PASS | 98.0% of the RTL lines, bar 90% | 97.6% |
| four-state (Icarus) | PASS | no unknown control output after reset, three planted unknowns caught | PASS |
| netlist `reset_mid_batch` | PASS | 2,618 s, no SRAM command or video while `RESET_N` was low, tracking after the reset | not run |
| netlist `basic` | PASS | 4,518 s, all 76,842 and 76,582 expected video tokens matched | PASS |
| netlist `clock_loss_tracking` | PASS | 4,400 s, camera B's 76,582 tokens matched word for word, camera A's resumed header 232.6 us after its clock returned. In this version of the case camera A stopped after channel A's batch had ended, so no batch was aborted (`abort-wait-check.md`) | not run |
| routed crossings, seeds 1, 2, 4 | PASS | 122 synchronizer and 533 bus inputs, 747 launching paths on each | PASS on four seeds |

Every batch of both rate runs takes exactly as long as in release 1.0, because no pass got longer and a result no longer waits for its residual code. A first version that coded the residual one bit a cycle at the result register lengthened the worst-rate batches by about 20 us (a partial run on the sixth run's netlist), and was replaced before this run.

The crossing step of `make release` stopped at seed 3. The crossings of seeds 1, 2 and 4 were then checked with `flow/signoff/check_crossings_seeds.sh` of commit 6460e3b on the routed designs of this run.

## Second run

A run from a clean clone of 6460e3b was cut off unfinished when its machine stopped, and its results are lost. The second complete run was made from a clean clone of a8c1a14 (the RTL of fe01e10, the flow of 6460e3b) into `/var/cache/talus-klt/release-11c`, on a machine of the same kind on which nextpnr ran about 1.5 times slower:

| Seed | First run | Second run |
|---|---|---|
| 1 | 4,125 s, met | stopped by the 6,000 s limit with 5,396 arcs left, after 4,140 s of routing |
| 2 | 2,754 s, met | 4,166 s, met, the same figures to 0.01 MHz |
| 3 | stopped at 6,007 s | stopped by the limit, 228,682 arcs left |
| 4 | 2,816 s, met | 4,187 s, met, the same figures to 0.01 MHz |

The CI half passed (40 passed, 0 failed), as did the self-test, `full_length`, `worst_rate`, coverage (98.0%), the four-state run and the netlist `reset_mid_batch` (3,140 s). The seeds step failed on the committed seed, and the run was stopped while the netlist `basic` and `clock_loss_tracking` still ran.

    seed 1: Info:     536000 |   142662     380558 |  130   711 |      5396|       6.44    4140.08|
    pnr: FAIL seed 1 stopped unfinished after the limit of 6000 s
    timing_summary: FAIL the committed seed 1 fails its checks

Seed 1 converged steadily (271,772 arcs left after 134 s of routing, 148,111 after 926 s, 63,198 after 2,580 s) and would have finished. A fixed wall-clock limit depends on the machine, so the flow now judges convergence on the router's own time instead (commit 3051093, `flow/pnr_watch.py`): it stops a seed whose remaining arcs fell by less than 2% over 900 s of routing, with a wall-clock backstop of 14,400 s. Replayed on the logs of this run, the rule leaves seed 1 running and stops seed 3 after 1,178 s of routing, where 228,682 arcs remained against 228,455 at 274 s.

## Third run

The third run was made from a clean clone of 3051093 (the RTL of fe01e10, the router watch, the abort wait check and the revised `clock_loss_tracking`) into `/var/cache/talus-klt/release-11d`, on the same machine as the second:

    git clone /work/main release-11d && cd release-11d && make release

`make release` passed whole and ended with its final line:

    check_crossings: PASS 122 synchronizer inputs and 533 bus inputs, 747 launching paths, within their bounds
    signoff: all checks passed
    release: done

The netlist was byte-identical to that of the second run (SHA-256 `922345f3...`), and every routed seed reproduced the figures of the first run to 0.01 MHz and the same bitstream sizes.

| Step | Result | Figures |
|---|---|---|
| CI half (`make test`) | PASS | 41 passed, 0 failed (the router watch replay is the new check) |
| self-test | PASS | every planted fault caught |
| seed 1 (committed) | met | 5,994 s; 96.74, 200.80, 99.26, 86.14 and 196.62 MHz; 0 hold violations; bitstream 1,714,881 bytes; I/O register and address stage checks pass |
| seed 2 | met | 3,652 s; 97.32, 193.16, 92.68, 89.14 and 175.13 MHz; bitstream 1,716,852 bytes |
| seed 3 | stopped by the router watch | 2,525 s, 228,698 arcs left after 1,144 s of routing against 228,336 at 229 s |
| seed 4 | met | 3,708 s; 93.95, 198.10, 90.04, 89.85 and 202.43 MHz; bitstream 1,716,203 bytes |
| `full_length` | PASS | batches of 9,878.6 to 9,917.6 us, 60.2 to 60.4% of their window |
| `worst_rate` | PASS | batches of 14,146.3 to 14,171.8 us, 86.1 to 86.4% of their window, at least 2,226.3 us left, 79.8 to 80.2 M SRAM words/s |
| coverage | PASS | 98.0% of the RTL lines |
| four-state (Icarus) | PASS | three planted unknowns caught |
| netlist build | PASS | 1,383 s |
| netlist `basic` | PASS | 5,251 s |
| netlist `clock_loss_tracking` | PASS | 5,139 s, camera A's clock stopped during channel A's batch (the revised case) |
| netlist `reset_mid_batch` | PASS | 3,148 s |
| routed crossings | PASS | seeds 1, 2 and 4, 122 synchronizer and 533 bus inputs, 747 launching paths each; seed 3 has no routed design |

Clocks in the order `clk_trk`, `clk_sram`, `cam_a_pclk`, `cam_b_pclk`, `qspi_sclk`. Seed 1 took 5,994 s, 6 s less than the fixed limit of the second run. The timing summary of this run printed "run time not recorded" for the stopped seed 3, because it read the run time only for a seed that finished routing. From the commit after 3051093 it reads it for every seed and lists the watch's reason among the seed's failures.

## Not checked

No seed was placed with regions (`floorplan-third.md`). The netlist runs use the project's cell models at nominal delay.
