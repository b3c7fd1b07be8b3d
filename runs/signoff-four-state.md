# Four-state run

```
bash flow/signoff/four_state.sh
```

The case is `tb/signoff/cases/four_state`, two cameras of 64x64 for three frames, under Icarus 13 with `tb/signoff/tb_signoff.v` around the testbench.

## Clean export of commit 1a287c8

The run stopped at elaboration, because `rtl/common/async_fifo.v` uses `rd_gray` before its declaration:

```
rtl/common/async_fifo.v:60: error: Unable to bind wire/reg/memory `rd_gray' in `tb_signoff.tb_top.dut.channel_b.response_fifo'
four_state: FAIL iverilog
```

The same error stops `tb/top/run_case.sh icarus` on every case of that commit. A fix that declares `rd_bin` and `rd_gray` with the write pointers is in the working tree but not committed.

## Working tree at 3ff3a65 with that fix

| Run | Result | Time |
|---|---|---|
| clean | no unknown control output from 10 us to 915 us, where the run fails on the block after frame 2 | 175 s |
| `irq` forced to `x` at 10.5 us | `FAIL four-state: ... irq x at 10500.0 ns` | |
| `vid_a_lv` forced to `x` at 200 us | `FAIL four-state: vid_a_lv x ... at 200000.0 ns` | |
| `sram_b_oe_n` forced to `z` at 400 us | `FAIL four-state: ... sram_b ce 1 we 1 oe z ... at 400000.0 ns` | |

```
FAIL video 0: expected 0000, got 0002 at frame 2, embedded line 0, word 3, 915018.8 ns
four_state: FAIL the clean run failed, see build/signoff/four_state/logs/four_state-clean.log
```

The check is armed and sees unknown and high-impedance values from the first microsecond after it is armed to past the first frame. The clean run fails for the same reason as the full-length run: the first tracking batch gives no block after frame 2 (flags `0002`, no batch).

## Fix in the script

The first version stopped at a failed clean run and never ran the plants. The plants now run in any case and the script fails afterwards, so a failing design still shows whether the check is armed.

## Not checked

The four-state bar is not met, because the clean run does not reach its end. Unknown values on `vid_*_d` outside a line, and on `sram_*_addr` and `sram_*_dq`, are not part of the check.
