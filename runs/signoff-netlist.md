# Netlist smoke test

```
bash flow/signoff/netlist_smoke.sh verilator basic
```

The run used a clean export of commit `1a287c8`, yosys 0.69 and Verilator 5.046.

## Result

The synthesized netlist fails `basic` one block earlier than the RTL. The RTL sends the seeds of frame 0 after frame 1 (14 records on camera A) and first fails after frame 2. The netlist sends a block without a batch (flags `0002`) after frame 1.

```
video 0: frame 0 done, 96 active lines, block of frame 4095 with flags 00000008, 0 records, 0 live
FAIL video 0: expected 0000, got 0002 at frame 1, embedded line 0, word 3, 1244618.8 ns
run_case: FAIL basic (verilator): see .../netlist/logs/basic-verilator.log
```

| Run | First failure | Simulated | Wall time |
|---|---|---|---|
| RTL, `tb/top/run_case.sh verilator basic` | block after frame 2, 2.24 ms | 2.24 ms | 43 s with the build |
| netlist | block after frame 1, 1.24 ms | 1.24 ms | 8.5 min |

The seeding batch therefore did not finish, or did not publish its descriptor, in the netlist. The corner detector, the candidate table and the buffer manager take part in it, and the netlist uses yosys's `DP16KD` model and `tb/signoff/mult18x18d.v` for them. Which of the RTL, a cell model or the synthesis differs has not been found. A run of the RTL with the same cell models for its inferred RAMs would separate the cases.

## Synthesis and build

| Step | Figure |
|---|---|
| synthesis and `write_verilog` | 323 s, 106,673 cell instances, 64 MB |
| cells | 55,318 `TRELLIS_FF`, 38,169 `LUT4`, 10,845 `CCU2C`, 158 `TRELLIS_DPR16X4`, 126 `DP16KD`, 110 `MULT18X18D`, 76 `$_TBUF_` |
| Verilator front end | about 7 min |
| C++ at `-Os`, `-j 2` | 20 of the generated files in 15 min, one file over 20 min, stopped |
| C++ at `-O0`, `-j 2`, remaining files | 3.5 min |

## Fixes in the script

| Problem | Fix |
|---|---|
| `Can't resolve module reference: '$_TBUF_'` for the tristate pins | yosys's `simcells.v` is read with `cells_sim.v` |
| yosys has no `MULT18X18D` model | `tb/signoff/mult18x18d.v`, unregistered form only, checked against 4,000 products per run, seen to fail when `SIGNEDB` is ignored |
| gcc took over 20 minutes on single generated files at `-Os` | the netlist build compiles at `-O0` |

The stand-in buffer manager used before `rtl/memory/buffer_manager.v` landed showed the same build problems, and its netlist was not simulated.

## Not checked

The netlist has not passed any case. Icarus was not tried on the netlist, because the RTL itself needs 40 s of Icarus time for 137 us of `basic`.
