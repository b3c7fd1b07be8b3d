# Top-level testbench bring-up

The testbench, its models and the model unit tests were brought up while the RTL was still landing. `talus_top` instantiates `buffer_manager`, which is not yet in `rtl/memory`, so no case has run on the real design.

## Model unit tests

`make -C tests/model` builds and runs 223 checks worked by hand from the specification.

```
test replacement
test records
223 passed, 0 failed
```

Faults planted one at a time in a copy of `model/talus_model.cpp` and `model/batch.cpp` were caught, except one that is equivalent.

| Planted fault | Result |
|---|---|
| `mirror` gives `-a - 1` below zero | 3 mirror checks fail |
| reciprocal table divides by `255 + i` | 7 table and weight checks fail |
| Harris `b*b + 1` | harris check fails |
| second entry of a cell replaced on a tie | 2 cell checks fail |
| detector shift as `/ 32` | negative gradient check fails |
| record `prev_y` at bit 28 | 2 record word checks fail |
| replacement rounds swapped | 3 replacement checks fail |
| cell full at 3 points | 3 replacement checks fail |
| distance rule `>= 3` in x or y | distance checks fail (after a case at exactly 3 pixels was added) |
| survivor count saturating at 3 instead of 2 | no failure, equivalent because a cell takes a candidate only below 2 |

## Testbench against the real RTL

```
/work/main/rtl/channel.v:345: error: Unknown module type: buffer_manager
run_case: FAIL basic (icarus): iverilog failed
```

## Testbench against a replay stub

To check the testbench itself, a stub of `talus_top` in `build/verify/stub` (not committed) keeps the real clock generator, reset control, clock monitors, QSPI slave and register block. It forwards each sensor 6 clocks late and replays the embedded lines of `expectN.txt`, so the active video and the register reads are real checks and the block words are not.

| Case | Simulator | Result |
|---|---|---|
| `basic` | Icarus | pass, 6 + 6 frames, 75,648 + 75,392 words, 19 writes, 2 reads |
| `basic` | Verilator | pass, 18 s including the build |
| `clock_loss_frame` | Icarus | pass, camera A resynchronized after its outage, camera B word for word |
| `reset_qspi` | Icarus | fail, as it should: the stub forwards the rest of the frame cut by `RESET_N` instead of waiting for the next `FV` rising edge |

Each check of the testbench was seen to fail on a planted fault.

| Planted fault | Message |
|---|---|
| one active word of `expect0.txt` changed | `FAIL video 0: expected 0fff, got 0b80 at frame 0, active line 38, word 57` |
| last two tokens of `expect1.txt` removed | `FAIL video 1: extra output 3000 after the last expected token, frame 5` |
| one token appended to `expect0.txt` | `FAIL tb: time-out, video 0 at frame 6 (waiting), video 1 at frame 6 (done)` |
| expected read value changed in `events.txt` | `FAIL qspi: read of 0100 returned 00000080, expected 00003039` |
| `width` changed in `config.txt` | `FAIL sensor 0: cam0.hex holds 73728 pixels, 6 frames of 124x96 need 71424` |
| `cam1.hex` removed | `FAIL sensor 1: cannot open cam1.hex` |
| stub forwards 7 clocks late | `FAIL video 0: port FV 0 LV 0 D 000, sensor 6 cycles earlier FV 1 ...` |
| `irq` left undriven in the stub | `FAIL four-state: ... irq z at 10001.0 ns` |

`vvp` exits with status 1 on every failure above.

## Not checked

The SRAM model carried no traffic, because the stub does not use the banks, so its read window, write sampling and contention checks have not yet been seen to fail. The two-run flow of `cutoff_early` and `frame_before_cutoff` has not run. The cases other than `basic`, `clock_loss_frame` and `reset_qspi` have only been built into vectors by the model.
