# System reset during a clock outage

## Cause

In `reset_during_outage`, `RESET_N` falls while camera A's clock is stopped. Both clock monitors restart with `present` low, and the buffer manager took a loss only after `clock_lost` had been low once since the reset. Camera A's clock never ran after the reset, so no loss was taken and `pclk_reset_request` stayed low. The sensor side left reset on the first two edges of the returning clock rather than after the 11.4 us return detection, and the descriptor after the return was the plain power-up one. The model had followed the same reading and predicted no resumed flag, so only the testbench's resume bound caught it:

```
video 0: frame 3 done, 96 active lines, block of frame 4095 with flags 00000008, 0 records, 0 live
FAIL tb: camera A sent no resumed header within 2.0 frames (1984.0 us) of its clock return at 2744253.0 ns
```

## Fix

Each clock monitor now has a flag without reset that is set once its clock has been present. `lost` is a register that rises after 64 quiet cycles only for a flagged clock and falls at the return detection. A flagged clock that is absent when the reset ends is therefore lost about 0.7 us later, and the buffer manager's abort runs as for any other loss. It counts the loss, sets the interrupt bit, holds the sensor side in reset until the return and publishes the resumed descriptor. The buffer manager's own gate on a clock seen after the reset is no longer needed and was removed. A clock that first starts after the device leaves reset is never flagged, so power-up behaves as before. The model keeps the pending resumed flag across a reset that ends during the outage, adds a loss change at the end of the reset, and rejects a scenario whose clock returns within 2 us of the end of a reset.

```
tb: read of 0113 returned 00000001 at 2649136.3 ns
tb: read of 0003 returned 00000010 at 2650629.9 ns
video 0: resumed header at 2976871.8 ns
tb: camera A resumed header 232.6 us after the clock returned, limit 1984.0 us
video 0: frame 3 done, 96 active lines, block of frame 4095 with flags 00000009, 0 records, 0 live
```

## Results

| Check | Before (6aed7ea) | After (728318f) |
|---|---|---|
| `reset_during_outage`, Verilator | fail, no resumed header within 2 frames | pass, resumed header 232.6 us after the return |
| camera A block after the return | frame 4095, flags 8 | frame 4095, flags 9 |
| `A.LOSS_COUNT` after the reset | 0 | 1 |
| `IRQ_STATUS` after the reset | `0x00` | `0x10` |
| other 21 cases in `tests/cases`, Verilator | not rerun | pass |
| `four_state`, Icarus | not rerun | pass |
| `make lint`, `make model-test` (223 checks), `tb/unit/buffers/run.sh` | not rerun | pass |

The case was also run on a copy of the RTL whose monitor never sets the flag, so that no loss is ever taken, and it failed on the read of `A.LOSS_COUNT` after the reset:

```
FAIL qspi: read of 0113 returned 00000000, expected 00000001 (event 30: cam 1 frame 2 line 120) at 2649136.3 ns
```

The model rejects the case with the outage shortened to 160,030 ns, which puts the return 1 us after the end of the reset ("camera 0 clock returns within 2 us of the end of a system reset").

## Not checked

No case starts a sensor clock after the device leaves reset, because the sensor model runs its clock from time zero, so the power-up rule is shown only by reading the RTL. A return inside the 2 us window around the end of a reset is rejected by the model and was not simulated. The full `make test`, synthesis of the whole design, place and route and the netlist runs were not repeated. `clock_monitor` alone was synthesized with `synth_ecp5`, and the flag maps to a flip-flop with an initial value of 0, as the divider does.
