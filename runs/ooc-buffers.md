# Buffer manager out of context

Later out-of-context figures of these units, after the first full-size run, are in `runs/timing-memory.md`.


`rtl/memory/buffer_manager.v` was synthesized with `synth_ecp5 -nowidelut` (yosys 0.69) and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120`. The script is `tb/unit/buffers/ooc.sh`, and it fails when 120 MHz is not met.

| Figure | Value |
|---|---|
| LUT4 | 508 |
| CCU2C | 80 |
| TRELLIS_COMB after packing | 722 |
| TRELLIS_FF | 595 |
| DP16KD | 0 |
| MULT18X18D | 0 |
| Fmax, target 120 MHz | 129.03 MHz |

```
Info: Max frequency for clock 'clk': 129.03 MHz (PASS at 120.00 MHz)
Info: 2.39 ns logic, 5.36 ns routing
```

The critical path starts at `tag_frame`, runs through the frame number subtraction and comparison that decide whether the block of the previous frame is still due at `FV` falling, and ends at the late counter and `event_late`. It is mostly routing. An earlier build, made before `batch_done` was handled a cycle after its pulse, reached 146.31 MHz, so the margin moves by about 15 MHz between netlists.

| Build | Fmax |
|---|---|
| before the `batch_done` fix | 146.31 MHz |
| committed RTL | 129.03 MHz |

Timing across the clock domains (the tag and descriptor fields read in pclk) is not checked here. Those paths are quasi-static behind their toggles and need their own constraints in the top-level flow.
