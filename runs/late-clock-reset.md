# Late sensor clock across a system reset

```
bash tb/top/run_case.sh verilator clock_late_reset
```

## Cause

`clock_late_start` starts camera B's clock after the power-up reset and never resets the device again, so nothing showed what a system reset does to a clock that has never run. The specification settles it. The present-once flag of such a clock is clear, so the clock is not lost when the reset ends, and its channel starts from the next `FV` rising edge with no resumed flag.

## Case

`tests/cases/clock_late_reset` keeps camera B's clock low from power-up. `RESET_N` is pulsed for 5 us at 652.25 us, at line 50 of camera A's frame 1 while channel A writes its pyramid. It falls again at 792.25 us, camera B's clock starts at 795 us while `RESET_N` is still low, and `RESET_N` rises at 797.25 us. The settings are written and committed again after each reset, and camera B's frame 0 rises at 850 us. Reads of `STATUS`, `B.LOSS_COUNT`, `IRQ_STATUS` and the frame counters follow each reset and the last blocks, and `records.txt` requires the seeds and two tracked blocks on each camera. Camera A is compared word for word throughout.

## Result with the model before the fix

The model refused the case when it wrote the vectors, so the case failed in 0.3 s:

```
talus_model: error: scenario.txt:36: a system reset before the late clock of camera 1 is detected is not modelled
run_case: FAIL clock_late_reset (verilator): model could not write the vectors
```

The check in `Model` rejected every reset before `clock_start` plus the 11,378 ns detection and the 2 us guard, and so it also rejected a reset that ends before the clock has ever run, where the flag cannot depend on timing. The model's `STATUS` prediction had a second limit in this case. It counted a late clock as present after any system reset (`present = clock_start == 0 || reset != INT64_MIN`), so a copy of the model without the rejection predicts 7 for the read of `STATUS` at 752 us, where the specification gives 3 because camera B's clock has not started:

```
0 1 100 5 1 7
```

## Model fix

The model now takes a system reset that ends at least 2 us before a late clock could have been detected, or that starts at least 2 us after the detection, and rejects only a reset in between (commit d50186e). A late clock counts as present after a reset that starts once it runs. When a reset is under way as the clock starts, the window of the detection reaches 11.4 us past the reset's end, because the reset may restart the monitor's count. With that model, the RTL passes the case (`PASS clock_late_reset (verilator)`), and `clock_late_start`, `reset_during_outage` and the model's 338 unit tests still pass. The planted fault below was run again against the project's model and failed the case in the same way:

```
FAIL qspi: read of 0213 returned 00000001, expected 00000000 (event 32: cam 0 frame 1 line 100) at 753250.0 ns
run_case: FAIL clock_late_reset (verilator)
```

The sections below record the run made before the fix, against a copy of the model with two lines changed.

## Run of the RTL against a copy of the model

To learn whether the RTL meets the specification here, a copy of the tree (commit 2348ae0 and the case) was run with two lines of `model/scenario.cpp` changed. The reset check is skipped, and a late clock counts as present only after a reset that begins after the clock starts:

```
-                if (s_.camera[c].clock_start > 0 && e.time < s_.camera[c].clock_start + RETURN_DETECT + GUARD)
+                if (false && s_.camera[c].clock_start > 0 && e.time < s_.camera[c].clock_start + RETURN_DETECT + GUARD)
-            bool present = s_.camera[cam].clock_start == 0 || reset != INT64_MIN;
+            bool present = s_.camera[cam].clock_start == 0 || (reset != INT64_MIN && reset > s_.camera[cam].clock_start);
```

The RTL passed, and every value matched the specification:

```
tb: read of 0001 returned 00000003 at 752750.0 ns
tb: read of 0213 returned 00000000 at 753250.0 ns
tb: read of 0003 returned 00000000 at 754750.0 ns
tb: read of 0001 returned 00000007 at 870696.1 ns
tb: read of 0213 returned 00000000 at 871196.1 ns
video 1: frame 0 done, 96 active lines, block of frame 4095 with flags 00000008, 0 records, 0 live
video 1: frame 1 done, 96 active lines, block of frame 0 with flags 00000000, 16 records, 16 live
video 1: frame 2 done, 96 active lines, block of frame 1 with flags 00000000, 16 records, 16 live
video 1: all 50838 expected tokens matched at 2517239.9 ns
video 0: all 70082 expected tokens matched at 2718581.2 ns
PASS tb_top: 6 and 4 frames, 68992 and 50048 words, 40 writes, 13 reads, 2 resets
- Verilator: $finish at 4ms; walltime 51.753 s; speed 78.828 us/s
```

Camera B is absent after the first reset and present after the second, with no loss counted and no loss interrupt. Its first block has the no-batch flag alone (8, without the resumed flag 1), the next holds 16 seeds and the two after it 16 tracked points each. Camera A restarts from frame 0 after each reset and tracks 14 and 15 points in its last two blocks.

## Planted fault

The copy of the RTL was changed so that the system reset sets the present-once flag of `clock_monitor`, as if every clock had been seen before a reset:

```
-    always @(posedge clk)
-        if (present)
+    always @(posedge clk or negedge rst_n)
+        if (!rst_n)
+            ever_present <= 1'b1;
+        else if (present)
```

| RTL | Case | Result | Wall time |
|---|---|---|---|
| as committed | `clock_late_reset`, copy of the model | PASS, 120,920 tokens matched, 4 ms simulated | 189 s with the build, 52 s simulating |
| flag set by reset | `clock_late_reset`, copy of the model | `FAIL qspi: read of 0213 returned 00000001, expected 00000000 (event 32: cam 0 frame 1 line 100) at 753250.0 ns` | 133 s with the build |
| flag set by reset | `clock_late_start` | `FAIL qspi: read of 0213 returned 00000001, expected 00000000 (event 22: cam 0 frame 0 line 10) at 81250.0 ns` | 2 s, build reused |

`clock_late_start` catches the same fault through the power-up reset, so this fault does not show what the new case adds. No fault was found that only the new case catches.

## Not checked

- The runs were made in Verilator only, on the RTL. The case has not run on the netlist or under Icarus.
- Only camera B starts late. A clock that starts within the 2 us guard after `RESET_N` rises is not tested.
