# Memory path and point table timing

The first full-size placement missed `clk_sram` (106.6 MHz routed against 150 MHz) and `clk_trk` (75.6 MHz against 90 MHz). The worst `clk_sram` path ran from the read pointer synchronizer of the response FIFO through its Gray-to-binary conversion, the fill subtraction and the full compare into `count_next` of `sram_ctrl` (9.4 ns). None of the units closed with margin out of context, and the FIFO flags were never timed together with the logic that reads them. The device is 80% full, so each unit was pushed to 200 MHz (`clk_sram`) or 150 MHz (`clk_trk`) alone.

Every figure below is after routing with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static`, default seed):

```
BUILD_DIR=build/memtiming/ooc tb/unit/memory/ooc.sh
BUFFERS_OOC_BUILD=build/memtiming/ooc_buffers tb/unit/buffers/ooc.sh
TABLE_OOC_BUILD=build/memtiming/ooc_table tb/unit/table/ooc.sh
```

`tb/unit/memory/memory_path.v` holds the write, request and response FIFOs between `sram_ctrl` and `patch_fetch` as `channel` connects them. Its script sets the clocks with a pre-pack script (`clk_sram` 200 MHz, `clk_trk` and `pclk` 150 MHz).

## Results

| Unit | Target | Fmax before | Fmax after | LUTs before | LUTs after | FFs before | FFs after |
|---|---|---|---|---|---|---|---|
| `sram_ctrl` | 200 MHz | 215.2 MHz | 246.5 MHz | 234 | 229 | 319 | 400 |
| `memory_path`, `clk_sram` | 200 MHz | 131.9 MHz | 194.1 MHz | 736 | 2,547 | 576 | 1,663 |
| `memory_path`, `clk_trk` | 150 MHz | 157.7 MHz | 165.9 MHz | (with fetch) | | | |
| `patch_fetch` | 150 MHz | 148.5 MHz | 151.5 MHz | 1,743 | 1,820 | 736 | 852 |
| `buffer_manager` | 150 MHz | 129.0 MHz | 162.7 MHz | 722 | 632 | 595 | 619 |
| `point_table` | 150 MHz | 133.5 MHz | 154.5 MHz | 1,332 | 1,329 | 725 | 727 |

LUTs are `TRELLIS_COMB` after packing. The "before" `memory_path` row had no `patch_fetch` in it. Block RAM and multiplier counts did not change (2 DP16KD in the write FIFO, 3 DP16KD and 1 MULT18X18D in the point table). LUT RAM fell from 31 to 26 `TRELLIS_RAMW` in `patch_fetch`, because its row queue moved into flops.

```
Max frequency for clock     'pclk': 265.96 MHz (PASS at 150.01 MHz)
Max frequency for clock 'clk_sram': 194.06 MHz (FAIL at 200.00 MHz)
Max frequency for clock  'clk_trk': 165.86 MHz (PASS at 150.01 MHz)
Max frequency for clock 'clk': 162.73 MHz (PASS at 150.00 MHz)      (buffer_manager)
Fmax 154.46 MHz (target 150)                                          (point_table)
```

## Paths removed

`async_fifo` registers its full and empty flags. Both are compared in Gray code against the synchronized pointer, once for a push (or read) in this cycle and once without, and the late select picks one. Full rises with the push that fills the memory and falls one cycle after the read pointer arrives, so it is never late. The levels are two registers behind the synchronizers, and Gray-to-binary is built as one XOR reduction per bit, which yosys had turned into a nine-LUT chain. Depths that map to block RAM get a fabric register behind the RAM, so the reader never sees the DP16KD output directly. The write FIFO therefore holds 514 words, and the 16- and 32-word LUT RAM FIFOs keep their single head register.

`sram_ctrl` now decides into a command stage (`command_addr`, `read_recent`, `write_recent`, `command_data`), and the pin registers copy it with no logic in front. The write data, `READ_CYCLES` and the read and write turnaround rules keep their timing relative to the pins, so the SRAM bus sees the same sequence one cycle later. The watermark compare is registered (`urgent`), and read credits are debited one cycle after the accept with the pop credit folded into the same subtraction, so the accept path reads only a `room` flop.

`patch_fetch` grants the next engine one cycle before `fq_ready`, registers its issue pick and the last-row flag of each slot, registers the response room for both outcomes of the current take, and keeps its four-row queue in flops together with each row's patch address. The walker's row end is a flop. The `pw_*` outputs were already registers.

`buffer_manager` picks the next event with a priority loop instead of `events & -events`, and keeps `capture_frame - 1`, `next_frame - 2` and `pend_frame - 1` as registers loaded with the frame numbers they follow. `point_table` gives the 37-bit round-trip compare a state (`S_RT_TRIP`) before the result-table write, which adds one cycle to every backward result.

## Margins of the older flags

The arbiter now sees the write FIFO level five `clk_sram` cycles after the push (two synchronizer flops, the binary pointer, the level and `urgent`), two more than before. A sensor pushes at most 0.53 words per `clk_sram` cycle, so at most two more words arrive before writes take priority. At the watermark of 64 words, 450 of the 514 places are still free.

A read request is taken only while 10 places are free in the 16-entry response queue, and `room` is cleared in the cycle after an accept until the debit lands. The queue can therefore never be overfilled, and an accept can follow an accept only after a cycle, which costs throughput only after a one-word request. Patch rows take 6 to 9 words.

`patch_fetch` counts a row that leaves its queue one cycle late, which delays a response word only while four rows are queued. It fetched 2.67 to 2.78 pixels a cycle in the unit test, against 2.70 to 2.76 before and the 1.8 that four engines need.

## Tests

| Test | Result |
|---|---|
| `tb/unit/memory/run.sh` (Icarus seeds 1 and 3, Verilator seed 7) | PASS, 10,000 writes, 19,115 to 19,293 words checked |
| `tb/unit/buffers/run.sh` | PASS, 4,691 checks, 4 planted faults caught |
| `tb/unit/table/run.sh` | PASS under Icarus and Verilator |
| `tb/unit/table/table_faults.py` | all planted faults caught |
| `tb/unit/common/run.sh` commands (depth 16), and a depth-128 copy that expects 130 words | PASS |
| `tb/top/run_case.sh verilator basic` | PASS, both channels bit for bit over six frames |
| `tb/top/run_case.sh verilator cutoff_early` | PASS, both runs |

The testbench of `sram_ctrl` now holds the controller to the level of the previous cycle, since `urgent` is registered. With a watermark of 128 it still reports `write FIFO at 67 words but not served`. Two planted faults referred to text that moved: the round-trip boundary now plants `>=` in the registered compare, and the frame-start abort fault now shifts `older_frame` by one more frame.

## Still long or unchecked

`memory_path` misses 200 MHz on `clk_sram` by one path with no logic in it: the DP16KD clock-to-output of the write FIFO (4.26 ns) and 0.98 ns of routing into the fabric register behind it. Yosys does not map a following register into the DP16KD output register, and vendor primitives stay in `rtl/top`, so this path can shrink only through placement. At 150 MHz it leaves 1.4 ns for routing in the full design. The way to remove it is to keep the block RAM in the pclk domain and cross through a small LUT RAM FIFO. That was not tried.

`patch_fetch` closes with 1% to spare alone. Its worst path runs from the row-end flag through the used-word subtraction into the room flag, two carry chains. In `point_table` the replacement decision (distance rule of the cell-table word into the cell and result write enables) is the next limit, and in `buffer_manager` the event branches into the descriptor and late counters.

The whole design was not placed and routed again, so the full-size `clk_sram` and `clk_trk` figures are not known. Only the default placer seed was run out of context. No reset of `clk_sram` alone in mid-traffic was run at unit level. `doc/sram_timing.rst` still says that `frame_written` rises three cycles after the marker leaves the FIFO, and it is now four. It also does not yet give the lag of the level or the accept rule above.
