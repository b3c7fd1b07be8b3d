# The point table's wait after an abort or a cutoff

Runs of 2026-12-21 on the RTL of release 1.1 (no RTL change), with `tb/top/abort_wait_check.v` on both channels of every top-level case under Verilator.

## Why

The fetch unit registers its idle flag, and the point table reads it only from the third cycle after it raises `engine_abort`. No check held that relation (README, known issues). The check now holds its consequence: when the point table leaves its abort state for idle, or its cutoff state for the replacement pass, every engine and the fetch unit were idle in the cycle in which it decided.

## What the first run found

All 26 cases passed with the check. The exits it saw per case (channel A, channel B):

| Case | Exits checked |
|---|---|
| `clock_loss_block`, `reset_during_outage` | 1, 0 (aborts) |
| `status_registers` | 0, 1 (abort) |
| `cutoff_early` | 4, 3 (cutoffs, in each of its two runs) |
| `frame_before_cutoff` | 2, 2 (cutoffs, in each of its two runs) |
| every other case, `clock_loss_tracking` included | 0, 0 |

`clock_loss_tracking` is described in `doc/testplan.rst` as a loss "while the batch of frame 2 runs", and it is one of the three netlist cases of the sign-off. A run with the point table's state printed showed that channel A's batch of frame 2 ran from 2,238.7 us to 2,665.2 us, and that camera A stopped at line 4 of frame 3, at 3,044.3 us, with the point table idle. The case therefore never aborted a batch, in the RTL runs or on the netlist of release 1.1.

## Fix

The stop moved to line 293 of frame 2 (2,630 us), in the vertical blanking, where channel A's batch still runs for about 30 us and channel B's batch of its frame 2 started at 2,602.7 us. Frame 3 follows the return. The model regenerates the expectations. The case passes, with one abort exit checked on channel A:

```
abort_wait_check A: 1 exits from abort or cutoff checked
abort_wait_check B: 0 exits from abort or cutoff checked
PASS tb_top: 6 and 6 frames, 75136 and 75392 words, 19 writes, 1 reads, 0 resets
run_case: PASS clock_loss_tracking (verilator)
```

The six cases with exits passed again after the change, and `four_state` passed under Icarus with the check compiled in.

## The check fails on a bad point table

`tb/top/abort_wait_selftest.sh` changes one line of a copy of `rtl/track/point_table.v` per fault:

```
abort_wait_selftest: abort: caught: FAIL abort_wait_check A: the point table left its abort state while an engine or the fetch unit worked, at 2631068.9 ns
abort_wait_selftest: wait: caught: FAIL abort_wait_check A: the point table left its abort state while an engine or the fetch unit worked, at 2241035.6 ns
abort_wait_selftest: cutoff: caught: FAIL abort_wait_check A: the point table left its cutoff state while an engine or the fetch unit worked, at 756402.2 ns
abort_wait_selftest: PASS every fault caught
```

- `abort`: the abort exit without its `engines_idle` term, caught by the revised `clock_loss_tracking`.
- `wait`: a wait count of 0 after an abort, so that the point table reads the registered flag from the first cycle of its abort. Caught by `clock_loss_block`, whose loss comes as channel A's batch starts. A first trial that set both wait counts (abort and cutoff) to 0 was caught by `clock_loss_block` alone; `clock_loss_tracking`, `cutoff_early`, `frame_before_cutoff`, `reset_during_outage` and `status_registers` passed with it, so only a loss at the start of a batch shows that fault.
- `cutoff`: the cutoff exit without its `engines_idle` term, caught by `cutoff_early` in its first, recording run.

## Not covered

The netlist, coverage, rate and four-state sign-off simulations build without the check. The cutoff wait with a wait count of 0 alone was not seen to fail any case.
