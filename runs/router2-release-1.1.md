# router2 on the release 1.1 netlist

Seed 3 of the release 1.1 netlist (SHA-256 922345f3...) places normally but does not converge in router1, the flow's router: in the third release run 228,698 arcs remained after 1,144 s of routing against 228,336 at 229 s. router1 reports only a count of overused wires. To see where the overuse sits, and whether the other router negotiates it better, the same netlist was routed with router2 on all four seeds, with nothing else changed:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json talus_top.json --lpf flow/talus.lpf \
    --placer static --router router2 --router2-heatmap seedN/heat --seed N --threads 1 ...
```

The placements are those of the release runs, because the placer is unchanged. A separate `--no-route --write` run of seed 3 gave its placed design for `flow/placement_units.py`.

## Result

router2 converged at first on every seed and then turned back. Overused wires per iteration, one core per seed, each run stopped after 35 to 40 minutes of routing:

| Iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 95,926 | 97,857 | 97,518 | 97,894 |
| 4 | 27,421 | 25,743 | 27,659 | 27,020 |
| 8 | 12,019 | 10,457 | 12,804 | 11,424 |
| 12 | 7,941 | 6,744 | 9,563 | 7,467 |
| 16 | 7,106 | 5,959 | 9,550 | 7,051 |
| 20 | 7,852 | 6,894 | 11,770 | 8,626 |
| last | 12,459 (26) | 10,981 (25) | 15,778 (23) | 14,254 (27) |

router2 reached none of the routed results that router1 reached on seeds 1, 2 and 4, so the flow keeps router1 and `flow/pnr_watch.py` still reads router1's log only.

## Where the overuse sits

router2's congestion map (overused wires per tile, summed in blocks of 16 x 16 tiles, iteration 16) puts the overuse in the middle of the device on every seed:

| Seed | Blocks with the most overuse (x, y of the block corner: share) |
|---|---|
| 1 | (16,48): 11%, (48,48): 9%, (64,48): 8%, (32,48): 7%, (80,16): 7% |
| 3 | (48,48): 12%, (32,48): 11%, (32,64): 10%, (80,16): 9%, (96,16): 7% |

Rows 48 to 79 are where channel A's engines meet channel B's, and (80,16) to (111,31) holds channel A's solver, point table and buffer manager. Seed 3 has 34% more overuse than seed 1 at the same iteration, and more of it in the engine seam.

The placer spreads every engine far beyond its own area. An engine has about 9,700 cells, which fill about 650 tiles, but the middle 80% of its cells span 40 to 90 columns and 30 to 70 rows on every seed:

| Engine | Seed 1 (routes), columns and rows of the middle 80% | Seed 3 (does not route) |
|---|---|---|
| A0 | 27-95, 8-57 | 46-86, 13-66 |
| A1 | 7-83, 12-43 | 33-81, 5-44 |
| A2 | 25-79, 24-50 | 25-74, 19-90 |
| A3 | 15-74, 8-49 | 24-85, 5-74 |
| B0 | 16-102, 59-92 | 11-89, 30-71 |
| B1 | 18-76, 55-83 | 5-91, 52-90 |
| B2 | 38-84, 64-92 | 7-78, 60-91 |
| B3 | 5-99, 60-85 | 21-111, 60-79 |

On seed 1 the channels keep to their halves (channel A's engines above row 57, channel B's below row 55). On seed 3 engines A2 and A3 reach rows 74 to 90 and engine B0 reaches row 30, so both channels' engines share rows 30 to 90, and their internal nets cross each other in the seam where router2 shows the overuse. Seed 4 of release 1.1 also mixes the channels (A0 to row 91, B0 from row 38) and still routed, in 3,708 s, so the mixing raises the demand in the seam without deciding the outcome alone.

## What followed

The demand in the seam is reduced at its source, the engines' logic (`runs/engine-trim.md`), and the worst `clk_trk` paths are cut (`runs/release-1.2.md`). Placement regions per channel were tried three times before (`runs/floorplan-first.md`, `runs/floorplan-third.md`) and are not tried again here.
