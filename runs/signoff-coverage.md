# Line coverage

```
bash flow/signoff/coverage.sh
```

The run used a clean export of commit `1a287c8` with Verilator 5.046. The coverage build took under a minute, and the 17 top-level cases took 5 minutes in all.

## Result

No coverage figure exists yet, because every case fails and a Verilator run that ends in `$fatal` writes no coverage data.

```
coverage: basic FAILED in 29 s, see .../coverage/basic.out
coverage: basic wrote no coverage data
coverage: FAIL no case wrote coverage data
```

| Case | First failure |
|---|---|
| `basic`, `clock_loss_block`, `clock_loss_tracking`, `clock_return`, `geometry_change`, `line_length`, `round_trip_replace`, `rt_thresh_commit`, `settings_mid_frame`, `track_disable` | `FAIL video 0: expected 0000, got 0002 at frame 2, embedded line 0, word 3` (2.24 ms) |
| `short_frame` | the same at 2.16 ms |
| `clock_loss_frame` | `FAIL video 1: expected 0010, got 000f at frame 2, embedded line 0, word 5` |
| `cutoff_early`, `frame_before_cutoff` | `FAIL video 0: expected 2001, got 4000 at frame 3, embedded line 0, word 128` |
| `edge_points` | `FAIL video 0: expected 0000, got 0400 at frame 2, embedded line 1, word 0` |
| `reset_qspi` | `FAIL video 1: expected 0000, got 0400 at frame 3, embedded line 1, word 0` |
| `small_region` | `FAIL video 0: expected 0001, got 0000 at frame 2, embedded line 0, word 5` |

Most cases stop at the first block that should carry tracked records, where the forwarder sends a block without a batch (flags `0002`). This is the failure of the full-length and four-state runs.

## Decision

A failed case counts as a failure of the coverage check, not as a lower figure, because its coverage would end at the failure and hide the lines it never reached.

## Not checked

The merge with `verilator_coverage --write-info` has not yet run on real data.

The report step was checked on its own with a hand-written coverage file of five lines, four of them hit: it prints 80.0% and fails against the 90% bar, passes against a 70% bar, and fails with `no coverage data for rtl/common/pulse_sync.v` when a listed file has no data.
