# Resets after an SRAM edge and a loss of PLL lock

Runs of 2026-12-21 under Verilator on the RTL of release 1.2 (no RTL change), with the testbench and model of this change.

## Why

No case dropped `RESET_N` after the SRAM clock edge that takes a command, because `+reset_align` always drops it before that edge, and no case dropped the PLL lock. The review expected the SRAM model to fail the released `DQ` of a write cut in that way, although `doc/interface.rst` leaves `DQ` released after a reset.

## What the SRAM model did

The model failed a write only when its data was unknown. Under Icarus a released bus is `z`, so it would have failed the cut write. Under Verilator a bus that no one drives reads as 0, so the check never saw a released bus at all. A one-line test of a `BB` buffer with `T` high gave `0000` under Verilator and `zzzz` under Icarus. Every top-level case in CI except `four_state` runs under Verilator.

A fault that proves the point is fault row 17, which resets the control stages of the SRAM controller to 0 instead of 1. After the power-up reset the stages put one write with released `DQ` on the pins of each bank.

| Testbench | `basic` | `reset_mid_batch` | `reset_edge_write_a` |
|---|---|---|---|
| before (38e0b6a) | passes | passes | not present |
| after | fails at 5,113.9 ns | fails at 5,113.9 ns | fails at 5,113.9 ns |

```
FAIL sram A: write data of address 000000 not driven at 5113.889 ns
```

## Fix

The SRAM model now drives a value that changes at every edge weakly onto `DQ`, so a released bus reads as that value in both simulators. A write whose data equals it, or is unknown, fails unless a system reset (`RESET_N` low or the lock lost) started between its command edge and its data edge. Such a write is the one `doc/interface.rst` allows, and the model leaves its word unknown. A planted release of `DQ` for every command whose address ends in 3 on its low 10 bits failed `basic`:

```
FAIL sram B: write data of address 009981 not driven at 615307.222 ns
```

`+reset_after_a` and `+reset_after_b` drop `RESET_N` 0.5 ns after the first SRAM edge that takes the named commands, and an aligned pulse now rises at its scheduled time. The PLL model drops its lock and stops its outputs when its reference misses an edge, and the `unlock` event stops the reference.

## Results

| Case | Point of the reset | Cut writes | Result | Run time |
|---|---|---|---|---|
| `reset_edge_write_a` | 0.5 ns after the edge at 1,542,393.889 ns (bank A write, bank B read) | A `000501` | pass, 8 and 8 frames | 104 s with the build |
| `reset_edge_read_a` | 0.5 ns after the edge at 1,555,947.222 ns (bank A read, bank B write) | B `000508`, `000509` | pass, 8 and 8 frames | 86 s |
| `pll_unlock_batch` | reference stopped at 1,542,250 ns for 10 us, lock lost at 1,542,330 ns, locked again at 1,557,310 ns | none | pass, 8 and 7 frames, `STATUS` 7 | 93 s |
| `reset_mid_batch` | within 1 ns after a bank A command starts, as before | none | pass, camera B's frame 3 now rises 2,002.5 ns after the reset ends (1,987.5 ns before) | 78 s |

```
tb: the SRAM clock edge at 1542393.889 ns takes bank A write, bank B read
tb: RESET_N aligned 0.5 ns after that edge, at 1542394.389 ns
sram A: write of 000501 cut by the reset, DQ released at 1542407.222 ns, word left unknown
```

```
pll: CLKI lost, lock dropped and outputs stopped at 1542330.0 ns
tb: PLL lock lost, last read 22.8 and 2.8 ns ago, last write 242.8 and 289589.4 ns ago on banks A and B
tb: PLL locked again at 1557310.0 ns, 5060.0 ns after the reference returned
```

With the new testbench every other top-level case passed under Verilator (26 cases, 65 to 182 s each on a shared machine), `four_state` passed under Icarus in 13 min 50 s, and the directed `qspi_reset` passed its 695 checks. No write was cut in any of them.

Each new check failed on a bad input: `+reset_after_b=write` where camera B writes nothing (no edge within 2 us), an `events.txt` that ends the reset 60 ns before the PLL locks, and an `unlock` of 500 ns, which the model rejects.

## Planted faults

| Row | Fault | Caught by | Passes |
|---|---|---|---|
| 14 | SRAM control stages reset to 0 | `reset_edge_write_a`, `basic`, `reset_mid_batch` (the new SRAM check, at power-up) | none of those run |
| 15 | capture arms on a frame already running at the release | `reset_edge_read_a`, `reset_mid_batch` | `basic` |
| 16 | forwarder arms on a frame already running at the release | `pll_unlock_batch`, `reset_mid_batch` | `basic` |

No fault from the fixed operators is caught by the new cases alone. Every pin register takes the reset in the same way whatever the phase of the SRAM clock, and a lock loss reaches the design only through the `reset_n & pll_locked` gate, which no operator changes, so these cases reach no RTL that the other reset cases do not.

## Not checked

No lock loss fell with a write between its command and data edges, so the completion of such a write after `clk_sram` returns is not exercised. No host access falls during the lock loss. The PLL model stops its outputs, so a lock loss with the clocks still running is not simulated. By the reset logic it should act as a `RESET_N` pulse of the same length. The new cases were not run on the netlist, and the word that a cut write leaves unknown is never read in these runs, so that part of the model is not seen to fail.
