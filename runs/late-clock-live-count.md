# Late sensor clock and live count

## Late clock start

The specification says that a sensor whose clock first starts after the device leaves reset is never treated as lost, that its channel starts from the next `FV` rising edge and that its first block carries no resumed flag. Until now the sensor model ran its clock from time zero, so this was checked by reading the RTL only. The sensor model now holds its clock low until `clock_startN_ps` of `config.txt`, which the model writes from the camera key `clock_start`. The model counts such a clock absent in `STATUS` until 11,378 ns after it starts, and it rejects a system reset before that point.

In `clock_late_start`, camera B's clock starts at 136 us and its frame 0 rises 4 us later, well inside the 11.4 us that a return would need before the channel is released. A channel that took the start for a return would therefore drop frame 0. The RTL forwards it with the latency check armed and sends the no-batch header of frame 4095 without the resumed flag:

```
sensor 1: clock held low until 136000.0 ns
tb: read of 0001 returned 00000003 at 80750.0 ns
tb: read of 0213 returned 00000000 at 81250.0 ns
sensor 1: frame 0 starts at 140012.1 ns
tb: read of 0001 returned 00000007 at 160697.3 ns
video 1: frame 0 done, 96 active lines, block of frame 4095 with flags 00000008, 0 records, 0 live
video 1: frame 1 done, 96 active lines, block of frame 0 with flags 00000000, 16 records, 16 live
PASS tb_top: 5 and 5 frames, 62976 and 62720 words, 20 writes, 13 reads, 0 resets
```

## Live count

`LIVE_COUNT` was the one register that the model did not predict. The model now takes, for each batch, the live count that its block carries (0 after a frame error), and places the end of the batch between the `FV` fall of its frame and the first embedded line after the next frame. A clock loss clears the register, as the abort of the buffer manager does. Because the windows of consecutive batches overlap, a read is predicted only where every batch end around it leaves the same value. `status_registers` reads it four times:

| Read | Expected | Reason |
|---|---|---|
| `A.LIVE_COUNT` before the first frame | 0 | reset value |
| `B.LIVE_COUNT` at camera A's frame 3 | 16 | camera B's batches 0 to 2 all end with 16 live points |
| `A.LIVE_COUNT` during camera A's outage | 0 | cleared by the abort |
| `B.LIVE_COUNT` after the system reset | 0 | cleared by the reset |

For the 22 cases that existed before, the model writes the same `cam0.hex`, `cam1.hex`, `events.txt`, `expect0.txt` and `expect1.txt` as before, apart from the four reads added to `status_registers`. Only `config.txt` gains the two clock start keys.

## Results

The runs used commit `63078df` in the working tree.

| Case | Simulator | Result | Simulated | Wall time |
|---|---|---|---|---|
| `clock_late_start` | Verilator | pass | 3.6 ms and drain (4 ms) | 39 s simulation, 72 s with the build |
| `clock_late_start` | Icarus | pass | 3.6 ms and drain | 22.3 min with the build |
| `status_registers`, two runs | Verilator | pass, 44 reads | 5 ms each | 55 s and 58 s |
| `status_registers`, two runs | Icarus | pass, 44 reads | 5 ms each | 57.5 min for both |

Each check was seen to fail on a copy of the RTL with one planted fault:

| Planted fault | Case | First failure |
|---|---|---|
| the clock monitor's flag starts set, as if every clock had been present | `clock_late_start` | `FAIL qspi: read of 0213 returned 00000001, expected 00000000` at 81.3 us |
| the same, with the reads taken out of a copy of the case | `clock_late_start` | `FAIL video 1: port FV 0 LV 0 D 000, sensor 6 cycles earlier FV 1 LV 0 D 000` at 140.1 us, frame 0 not forwarded |
| the abort after a clock loss keeps `stat_live_count` | `status_registers` | `FAIL qspi: read of 0114 returned 0000000f, expected 00000000` during camera A's outage |

## Decision

`clock_late_start` takes 39 s of simulation under Verilator, about as long as the other cases of `tests/cases`, which CI runs side by side on the simulation built for `basic`. It therefore stays in `tests/cases` and runs in CI (`flow/test_all.sh`). Its Icarus run of 22 minutes is not part of any list.

## Not checked

- The whole of CI was not run with these changes. The 22 earlier cases were checked through their unchanged vectors, not by running them again.
- A late clock start across a system reset was not run, because the model rejects it.
- `LIVE_COUNT` is not read where the model cannot place the batch end, which includes the seeds of a first batch, so a wrong count that appears only then would pass.
