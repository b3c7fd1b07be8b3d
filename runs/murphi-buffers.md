# Murphi runs of the buffer protocol

Model `formal/murphi/buffers.m`, rumur 2025.02.02 from the Debian package, verifier compiled with `cc -O2 -mcx16`, 4 threads, 300 s limit per run. Command: `make model`.

## Release point after a clock return

The buffer manager released `pclk_reset_request` and `sram_flush` as it entered `AB_HOLD` and then ignored every event for 16 cycles. A frame whose `FV` rose in that window was written, but its frame start was lost, so the manager miscounted frames and buffers until a system reset. The model did not find this, because it also released the sensor side on entering the hold-off and its frame start rule excluded `AB_HOLD`.

The RTL now holds both requests through the hold-off and releases them as it enters `AB_RUN`. The model follows it. Both sides are released in the rule that returns to running, the frame start rule no longer excludes the hold-off, and the write FIFO is popped only while no flush is requested. The resumed descriptor is loaded as the sensor side enters reset, where the RTL loads it, instead of at the end of the hold-off. Every sensor event asserts that the manager is running. Planted fault 4 restores the old release point.

The spurious event of a reset pulse source may still arrive at any time until the hold-off ends, which is later than the RTL allows (a few cycles after the request, inside the Reset step). Fault 3 needs that wider window for its counterexample. A marker popped before the flush must still arrive before the Reset step ends.

| Run | Configuration | States | Time | Result |
|---|---|---|---|---|
| safety | full model, liveness off | 38,176,912 | 128 s | no error, all 13 covers hit |
| liveness | no geometry change, liveness on | 11,466,696 | 106 s | no error |
| fault1 | no abort of a batch two frames on | 20,298 | 0 s | counterexample: corner detector starts on a candidate half held by a batch |
| fault2 | no owed marker for a dropped frame | 2,765 | 0 s | counterexample: frame written without a frame being written |
| fault3 | events taken during the hold-off | 36 | 0 s | counterexample: cutoff line outside a frame |
| fault4 | requests released on entering the hold-off | 1,997 | 0 s | counterexample: manager ignores an event of a sensor side out of reset |
| fault5 | descriptor published before the previous was latched | 434 | 0 s | counterexample: descriptor replaced before the forwarder latched the previous one |
| full liveness | geometry changes, liveness on, run by hand | 38.2 million | 300 s | time-out, 24,658,533 of 34,159,820 liveness constraints left |

The whole `make model` took 318 s. The state counts of the fault runs vary between runs, because the threads race to the first error. Five further runs of the fault set gave the same five messages.

With one thread (`THREADS=1 ./run_models.sh faults`, 2,354 states) the verifier gives the shortest counterexample of fault 4, which needs no frame before the loss:

```
Rule "clock lost" fired.                       lost:true
Rule "loss seen" fired.                        ab:AB_TABLE
Rule "table idle, flush", popped: false fired. ab:AB_FLUSH  flush:true
Rule "sensor side reset" fired.                ab:AB_RESET  pclk_rst:true
Rule "clock returns" fired.                    lost:false
Rule "clock back, hold-off" fired.             ab:AB_HOLD  pclk_rst:false  flush:false
Rule "frame start", te: false, newgeo: 0 fired.
Assertion failed: manager ignores an event of a sensor side out of reset
```

Before the assertion was added, fault 4 gave `cutoff line outside a frame` after the return to `AB_RUN`, and once a rumur error for a read of the undefined `tag_newgeo` of the ignored frame start.

The model of commit 355cbd7 was run twice with its own script for comparison. Two runs of the new model are given, the first before the sensor event assertion was added, which changes no state count.

| | Model before the repair | After |
|---|---|---|
| State bits | 181 | 183 |
| Safety | 39,844,852 states, 115 and 141 s | 38,176,912 states, 131 and 128 s |
| Liveness | 12,151,333 states, 114 s | 11,466,696 states, 100 and 106 s |
| Old release point | not reachable, no frame start in `AB_HOLD` | fault 4, counterexample |

Safety most likely has fewer states because the resumed descriptor is now fixed for the whole of the Reset and Hold-off steps, which was not checked further. The times vary by up to a quarter between runs on the shared machine.

The run script was checked on two bad copies. With the fault 4 line removed from the model, fault4 passed on 38,176,912 states and the script ended with `FAIL: fault4 expected fail, got pass`. With a wrong expected message for fault 4, it ended with `FAIL: fault4 failed for another reason than expected`. rumur counts an unhit cover as an error, which was seen on a small test model, so the safety run would fail on one. That was not tried on the buffer model.

## Earlier runs

The first complete model held the settings as a host register that could change at any moment, full header flags and a geometry value in every buffer. It was killed by the kernel's out-of-memory handler at 48 GB after more than 805 million states and 957 s, without a verdict. Drawing the settings at each frame start, removing the flags that no property reads and forgetting a buffer's geometry once its batch started brought safety to 39.8 million states. The liveness proof of that model hit the 300 s limit twice, so liveness is proved without geometry changes.

## Not checked

Liveness with geometry changes, the system reset, the counters and most header flags, and the second channel are outside the model. The spurious-event and stray-marker windows are taken from a reading of the RTL, not from a simulation of it. The protocol document lists the timing orders that the model takes as given.
