# Four-state run

```
bash flow/signoff/four_state.sh
```

## Commit f9a6e70

The run used a clean export of commit `f9a6e70` under Icarus 13, with the script's own case `tb/signoff/cases/four_state` (two cameras of 64x64, three frames, camera B starting at 160 us). The check passes.

| Run | Result | Time |
|---|---|---|
| clean | no unknown control output from the arming to the end, 3 and 3 frames, every word matched | 460 s, 1,322.7 us simulated |
| `irq` forced to `x` at 10.5 us | `FAIL four-state: ... irq x at 10500.0 ns` | |
| `vid_a_lv` forced to `x` at 200 us | `FAIL four-state: vid_a_lv x ... at 200000.0 ns` | |
| `sram_b_oe_n` forced to `z` at 400 us | `FAIL four-state: ... sram_b ce 1 we 1 oe z ... at 400000.0 ns` | |

```
PASS tb_top: 3 and 3 frames, 12608 and 12608 words, 7 writes, 1 reads, 0 resets
four_state: clean run passed in 460 s
four_state: unknown sram_b_oe_n at 400 us caught: FAIL four-state: ... sram_b ce 1 we 1 oe z irq 0 at 400000
four_state: PASS no unknown control output after reset, and the check is armed
```

The shorter case `tests/cases/four_state` (two frames) was not needed. The whole script took about 13 minutes, with the three planted runs stopping at their plants.

## Earlier runs

At commit `1a287c8` the run stopped at elaboration, because `rtl/common/async_fifo.v` used `rd_gray` before its declaration. With that fixed in a working tree at `3ff3a65`, the clean run failed at 915 us on the block after frame 2 (flags `0002`, no batch), which was the tracker fault that the integration runs later fixed. The three plants were caught then as now.

The first version of the script stopped at a failed clean run and never ran the plants. The plants now run in any case and the script fails afterwards, so a failing design still shows whether the check is armed.

## Not checked

Unknown values on `vid_*_d` outside a line, and on `sram_*_addr` and `sram_*_dq`, are not part of the check. The run covers three frames of 64x64, and no reset of a single domain or clock loss runs under Icarus.
