# Full-length rate run

```
bash flow/signoff/full_length.sh
```

The run used a clean export of commit `1a287c8` (with the sign-off scripts and wrapper of `19bc2fc`), Verilator 5.046. Both cameras send four frames of 1280x800 at 810 x 1646 clocks, 16,665.8 us a frame for camera A (12.5 ns) and 16,612.4 us for camera B (12.46 ns). The model filled 384 slots per camera and expects 1,152 records per camera in four blocks.

## Result

The run fails. Both seeding batches finished at once, but the first tracking batch of each camera was still running when the block after frame 2 was due, and the forwarder sent a block without a batch (flags `0002`) where the model expects 384 tracked records.

```
rates: camera 0 batch of frame 0, mode 1, 384 records, 384 live, 23.5 us of a 0.0 us frame period (0.0%), 0 patch reads at 0.0 M words/s
rates: camera 0 frame 2, period 16665.8 us, SRAM 13802 reads and 448600 writes, 27.7 M words/s
rates: camera 0 batch of frame 1 still running after 185.7 us, 13802 patch reads
FAIL video 0: expected 0000, got 0002 at frame 2, embedded line 0, word 3, 49847943.8 ns
full_length: simulated in 307 s with status 1
```

| Camera | Batch | Mode | Records | Live | Time | Share of the frame | Flags |
|---|---|---|---|---|---|---|---|
| A | frame 0 | seed | 384 | 384 | 23.5 us | 0.1% | - |
| B | frame 0 | seed | 384 | 384 | 23.2 us | 0.1% | - |
| A | frame 1 | track | - | - | not finished at 49.85 ms | - | block sent without a batch |
| B | frame 1 | track | - | - | not finished | - | - |

| Camera | Frame period | Reads | Writes | Words/s | Share of 105 M usable |
|---|---|---|---|---|---|
| A | 1 | 0 | 448,600 | 26.9 M | 25.6% |
| B | 1 | 0 | 448,600 | 27.0 M | 25.7% |
| A | 2 | 13,802 | 448,600 | 27.7 M | 26.4% |
| B | 2 | 13,834 | 448,600 | 27.8 M | 26.5% |

The pyramid writes match the budget exactly: 448,600 words a frame, one pyramid buffer, 26.9 M words/s. The patch reads in frame 2 are the 186 us of tracking before the frame started (74 M words/s). The tracking rate and the batch time against the 16.67 ms period are therefore not shown yet. The tracker side must be fixed first, because a batch that has not finished must be cut at line 790 and give a late block, not a block without a batch.

## Run time

The build takes 26 s. The simulation reaches 50 ms in 307 s, about 0.16 ms of simulated time a second with the seeding batch only. A passing run covers about 102 ms (2 ms start offset, four frames, two frames of drain), so it should take 11 minutes or more, longer when the engines are busy.

## Fixes in the scripts

| Problem | Fix |
|---|---|
| camera B started at 3,000,000,000 ps and the sensor model read its `start1_ps` into a 32-bit integer (`config.txt lacks a key`) | camera B starts at 2 ms |
| a batch that ends before the second frame starts had no measured period and was failed as taking longer than 0 us | it is judged against the first measured period of its camera |
| a batch that never finished left no line | the monitor prints each batch still running at a frame start |
| a failed case left no rate table | the table is printed before the script fails |

## Not checked

The bar (three batches of 384 points per camera, each within the frame period, neither late nor cut, and at most 105 M words/s a frame period) has not been met or shown, because the case fails at the first tracked block.
