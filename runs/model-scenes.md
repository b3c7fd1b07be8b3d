# Full-size model scenes

The bit-exact model was run on five synthetic 1280x800 scenes of 60 frames each, with every register at its reset value except the region of interest. Each scene is a textured 12-bit picture under vibration (a mean-reverting translation and rotation about the image centre), Gaussian sensor noise of 6 grey levels, a flat bright sky band at the top and a flat vehicle-body band at the side. The error of a tracked point is its distance from the known warp of its previous position.

The runs are one make target, outside CI:

    make -C model scenes

which runs, for each scene,

    build/model/talus_model scenes --scene NAME --frames 60 --seed 1

and keeps the per-frame table in `build/model/scenes/NAME.txt`.

## Results

| Scene | Motion | Region (HPT/HPB/WPL/WPR) | Tracks | Error mean | Error p95 | Error max | Rejected | Worst frame | Mean live |
|---|---|---|---|---|---|---|---|---|---|
| nominal | 0.8 px, 0.05 deg | 15/0/0/18 | 22,656 | 0.022 px | 0.040 px | 0.10 px | 0.00% | 0.0% | 384 |
| roi (20% body band) | 0.8 px, 0.05 deg | 35/0/0/20 | 22,656 | 0.035 px | 0.044 px | 3.39 px | 0.00% | 0.0% | 384 |
| thesis region | 0.8 px, 0.05 deg | 70/10/0/20 | 17,694 | 0.040 px | 0.048 px | 3.39 px | 0.00% | 0.0% | 300.4 |
| edges (drift 3, 1.5 px) | 0.8 px, 0.05 deg | 0/0/0/0 | 22,656 | 0.022 px | 0.042 px | 0.71 px | 0.26% | 1.3% | 384 |
| shake | 6 px, 0.4 deg | 15/0/0/18 | 22,656 | 0.046 px | 0.088 px | 35.5 px | 4.96% | 95.8% | 384 |

Motion is the standard deviation of the per-frame step. The mean true motion per frame is 1.1 px (up to 3.5 px) in the nominal scene and 8.4 px (up to 26 px) in the shake scene. Rejections by cause were:

| Scene | Round trip | Eigenvalue | Outside | Left patch | Singular |
|---|---|---|---|---|---|
| edges | 8 | 0 | 33 | 19 | 0 |
| shake | 140 | 0 | 18 | 966 | 0 |

Points within 8 pixels of the image border track as well as the others. The edges scene had 217 such tracks, of which 157 passed with a mean error of 0.087 px (the rest were carried out of the image), and the nominal scene had 101, all passed, with a mean error of 0.024 px.

The scenes converge in 1.4 to 2.5 iteration passes per level track, against the 8 of the worst case. At 2.5 passes plus the prologue, a batch of 384 points takes about 3.8 ms of `clk_trk` time on four engines.

## Live count with a small region

With HPT = 35 and a 20% body band (WPR = 20) the region still holds far more than 192 cells, so every frame has 384 live points. The thesis example region (HPT = 70, HPB = 10) with the same body band leaves 32 cells across and six partial cell rows, so the live count starts below 384 and fills as survivors drift into cells of their own:

    frame  live tried passed    rt   eig   out  left  sing  seed  reject   motion err_mean  err_p95
        0   221     0      0     0     0     0     0     0   221    0.0%     0.00    0.000    0.000
        1   232   221    221     0     0     0     0     0    11    0.0%     1.17    0.042    0.062
        2   243   232    232     0     0     0     0     0    11    0.0%     1.34    0.046    0.048

Live count per frame (thesis region): 221 232 243 247 258 262 263 268 272 280 280 285 286 289 289 290 291 293 295 296 298 300 300 301 304 304 305 305 305 305 305 305 305 305 307 308 308 309 309 310 310 312 314 318 320 322 324 324 325 326, then 329 for the last ten frames.

## Corners on the body band edge

The first nominal run used WPR = 15 on a 15% body band, so the last column of the region was the first column of the flat band. Corners formed by the static band edge and the moving texture were seeded there. They pass the round trip, because the band edge is as stable backwards as forwards, but they follow the band instead of the scene. This gave a maximum error of 3.4 px. With WPR three points larger than the band the maximum fell to 0.10 px:

| Nominal scene | Error mean | Error p95 | Error max |
|---|---|---|---|
| WPR = 15, body band 15% | 0.037 px | 0.045 px | 3.42 px |
| WPR = 18, body band 15% | 0.022 px | 0.040 px | 0.10 px |

The roi and thesis scenes keep WPR equal to the band width as the test case asks, and they show the same 3.39 px outliers. The host should therefore set the region a few percent inside the vehicle body.

## Large shake

The shake scene reaches the capture range of the pyramid. A level fails with *left patch* once the update passes 4 pixels, so the three levels together reach about 28 pixels. Frames with 19 px and 26 px of true mean motion lost 71% and 96% of their points, mostly as left patch:

    frame  live tried passed    rt   eig   out  left  sing  seed  reject   motion err_mean  err_p95
       10   384   384    113    20     0     0   251     0   271   70.6%    18.80    0.186    0.043
       21   384   384     16    58     0     0   310     0   368   95.8%    25.89    4.703   35.463
       22   384   384    381     1     0     0     2     0     3    0.8%    10.20    0.048    0.087

In frame 21, 16 points passed the round trip with wrong matches (mean error 4.7 px, worst 35.5 px). The round-trip test cannot catch a point that is tracked to the same wrong place in both directions, and this is the only source of large errors among accepted points in these runs. The replaced points are tracked normally in the next frame.

## Reset values

`HARRIS_THRESH` 4096, `HUBER_K` 1024, `MIN_EIG` 64, `STOP_EPS` 2 and `RT_THRESH` 32 worked on every scene, and no change is proposed. `MIN_EIG` never rejected a point in these scenes, with 64 or with 4096 (the shake scene gave 2 eigenvalue rejections at 4096). The threshold of 64 corresponds to an RMS gradient of about 0.5 grey levels per pixel, below the noise floor. A one-off probe that ran `level_track` prologues on 400 windows of the flat, noisy sky band (not kept in the repository) gave:

| Level | Passing at 64 | Passing at 1024 | Passing at 4096 |
|---|---|---|---|
| 0 | 400 | 400 | 0 |
| 1 | 400 | 0 | 0 |
| 2 | 0 | 0 | 0 |

A whole track of a flat point still fails at level 2, which is tested first, so the reset value is not wrong for these scenes. A host that wants noise-only windows rejected on every level can set 4096.

## Residual and iteration count

Record format 2 adds the iteration count and the residual code of each point's forward level-0 track. The same five scenes were run again with `make -C model scenes` at commit 527d900, which also prints the median and 95th percentile of both fields by status. The tracking figures above came out the same. Status 2 to 5 are grouped as other failures. Tracked points more than 1 px from the known motion are a subset of status 0, and only the roi, thesis and shake scenes have them. `E` is the value that the code stands for (mantissa shifted back). As a guide, 225 pixels that all sit at `g` grey levels inside `HUBER_K` give `E = 225 (16g)^2`, so `E` = 6 x 10^7 is about 32 grey levels.

| Scene | Group | Records | Code median (`E`) | Code p95 (`E`) | Count median | Count p95 |
|---|---|---|---|---|---|---|
| nominal | tracked | 22,656 | 28618 (1.6e7) | 32701 (6.5e7) | 1 | 2 |
| roi | tracked | 22,656 | 29713 (1.7e7) | 32762 (6.7e7) | 1 | 2 |
| roi | tracked, more than 1 px off | 107 | 34486 (1.1e8) | 38126 (3.3e8) | 3 | 7 |
| thesis | tracked | 17,694 | 28441 (1.5e7) | 32622 (6.2e7) | 1 | 2 |
| thesis | tracked, more than 1 px off | 123 | 34741 (1.3e8) | 38364 (3.9e8) | 3 | 6 |
| edges | tracked | 22,596 | 28311 (1.4e7) | 32426 (5.6e7) | 1 | 2 |
| edges | round trip | 8 | 40280 (7.2e8) | 44460 (3.1e9) | 8 | 8 |
| edges | other | 52 | 39955 (5.5e8) | 44564 (3.3e9) | 1 | 8 |
| shake | tracked | 21,532 | 29711 (1.7e7) | 32524 (5.9e7) | 1 | 2 |
| shake | tracked, more than 1 px off | 7 | 40384 (7.7e8) | 42459 (1.6e9) | 5 | 8 |
| shake | round trip | 140 | 42463 (1.6e9) | 44904 (4.0e9) | 8 | 8 |
| shake | other | 984 | 0 (0) | 44370 (2.9e9) | 0 | 8 |

The last summary line of each scene counts the bad tracks whose code lies above the 95th percentile code of the tracked points:

    summary edges: above the tracked p95 code 32426: 8 of 8 round-trip failures, 0 of 0 tracked points more than 1 px off
    summary shake: above the tracked p95 code 32524: 100 of 140 round-trip failures, 7 of 7 tracked points more than 1 px off
    summary roi: above the tracked p95 code 32762: 0 of 0 round-trip failures, 70 of 107 tracked points more than 1 px off
    summary thesis: above the tracked p95 code 32622: 0 of 0 round-trip failures, 88 of 123 tracked points more than 1 px off

The residual separates good tracks from bad ones as groups, but not every point. The median `E` of the round-trip failures is 13 to 27 times the 95th percentile of the tracked points, and they mostly run all 8 passes at level 0 where tracked points stop after 1 or 2. A threshold at the tracked 95th percentile would flag 108 of the 148 round-trip failures and 165 of the 237 accepted points more than a pixel off, including all 7 wrong matches of the shake scene, while flagging 5% of the tracked points by construction. The other 40 round-trip failures of the shake scene and about a third of the accepted points more than a pixel off in the roi and thesis scenes fit as well as good tracks, so the residual can weight points for the host but cannot replace the round-trip test. The shake scene's other failures are mostly forward left-patch failures, which carry zeros by rule, hence the median of 0.

## Not checked

The scenes run the model only, without the cutoff (every batch finishes) and without the RTL. Batch timing is estimated from the pass count, not simulated. Only one seed was run per scene. The residual and iteration count were not compared with the RTL in these scenes, and no threshold on them was tried as a rejection rule.
