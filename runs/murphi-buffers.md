# Murphi runs of the buffer protocol

Model `formal/murphi/buffers.m`, rumur 2025.02.02 from the Debian package, verifier compiled with `cc -O2 -mcx16`, 4 threads, 300 s limit per run. Command: `make -C formal/murphi model`.

## First run, out of memory

The first complete model kept the committed settings (`TRACK_ENABLE` and the geometry) as state that the host could change at any moment, full header flags in every descriptor and a geometry value in every pyramid buffer. It was generated with one thread per core and no memory limit. It explored more than 805 million states in 957 s and was then killed by the kernel's out-of-memory handler at 48 GB, without a verdict.

```
thread 11: 805000000 states explored in 956s, with 313877831 rules fired and 3947174 states in the queue.
Out of memory: Killed process 15076 (buffers) total-vm:66757204kB, anon-rss:48143436kB
```

The settings were then drawn at each frame start instead of being held as a host register, the flags that no property reads were removed, and the geometry of a buffer was forgotten once its batch had started. The safety part then finished with 64.6 million states and later 39.8 million, but the liveness proof ran at about 100,000 states a second and hit the 300 s limit twice with 79 million constraints left. The two liveness properties were merged into one, and liveness is now proved on the configuration without geometry changes.

## Final runs

| Run | Configuration | States | Time | Result |
|---|---|---|---|---|
| safety | full model, liveness off | 39,844,852 | 118 s | no error, every cover hit |
| liveness | no geometry change, liveness on | 12,151,333 | 85 s | no error |
| fault1 | no abort of a batch two frames on | 30,788 | 0 s | counterexample: corner detector starts on a candidate half held by a batch |
| fault2 | no owed marker for a dropped frame | 2,428 | 0 s | counterexample: frame written without a frame being written |
| fault3 | events taken during the hold-off | 727 | 0 s | counterexample: cutoff line outside a frame |
| fault5 | descriptor published before the previous was latched | 457 | 0 s | counterexample: descriptor replaced before the forwarder latched the previous one |

The state counts of the fault runs vary between runs, because the threads race to the first error.

| | Before the cut-down | After |
|---|---|---|
| State bits | 183 | 181 |
| Safety states | over 805 million, no verdict | 39.8 million, 118 s |
| Liveness | not reached | 12.2 million states, 85 s, without geometry changes |

The run script was also checked with `rumur` removed from `PATH`, and it stops with `FAIL: rumur not found`.

## Not checked

Liveness with geometry changes, the system reset, the counters and most header flags, and the second channel are outside the model. The protocol document lists the timing orders that the model takes as given.
