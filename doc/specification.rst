Tracker specification
=====================

The tracker is one LFE5U-85F-8BG756 image between two 1280x800 12-bit mono sensors and the host's applications processor. Each camera has its own channel: capture, pyramid builder, corner detector, SRAM controller with arbiter and patch fetch, four weighted tracking engines, one 2x2 solver, a point table with scheduler and a video forwarder. The register block, the clock monitors and the reset logic are shared. The channels share no data path and no arbiter, so a channel whose sensor clock stops cannot stall the other.

This document fixes the function, every width and every rounding. The bit-exact model in ``model/`` implements exactly these rules, and the RTL must match it bit for bit. Ports, registers and formats seen from outside are in ``interface.rst``.

The reference documents are "Implementing High-Performance, Low-Power FPGA-Based Optical Flow Accelerators in C" (section III for the pyramid, the gradients and the five window sums, section V.C for Scharr with a constant border) and "Dispositivos Reconfiguráveis em Processamento de Imagem" (section 4.1.5 and listing I.2 for the banded region of interest).

Notation
--------

All arithmetic is on integers. ``a >> n`` is an arithmetic right shift (floor division by 2^n). ``rnd(a, n)`` is ``(a + 2^(n-1)) >> n``, rounding half up. ``a / b`` on integers truncates toward zero. ``clamp(a, lo, hi)`` limits ``a`` to the closed range. Positions are in units of 1/32 pixel (five fraction bits, written Q.5) unless stated otherwise.

``mirror(a, n)`` is the reflect-101 index of the optical-flow paper, section III.A, which does not repeat the edge pixel. It gives ``-a`` for ``a < 0``, ``2n - 2 - a`` for ``a >= n`` and ``a`` otherwise, and the result is then clamped to ``[0, n-1]``. For ``n = 5`` the indices -2, -1, 5, 6 map to 2, 1, 3, 2.

Frame geometry
--------------

The active image is ``W`` columns by ``H`` rows, from the ``WIDTH`` and ``HEIGHT`` registers. ``W`` is a multiple of 4 from 64 to 1280 and ``H`` a multiple of 4 from 64 to 800. The production geometry is 1280x800, and the same RTL runs shorter test frames. Level ``L`` of the pyramid has ``W_L = W >> L`` columns and ``H_L = H >> L`` rows.

Capture
-------

Capture registers ``D[11:0]``, ``LV`` and ``FV`` of its sensor on the rising edge of the sensor clock. A frame starts at the rising edge of ``FV``. An active pixel is a cycle with ``FV`` and ``LV`` both high. Capture counts pixels per line and lines per frame. A frame has a frame error when any line has a length other than ``W``, when it has a line count other than ``H``, or when ``FV`` falls inside a line. ``FV`` falling on the same sensor clock edge as ``LV`` ends the line normally. A frame error is known at the falling edge of ``FV``.

A frame with a frame error is never tracked into or out of. Its pyramid buffer is marked invalid, its embedded block carries the frame-error flag and no records, and every point of the channel is dropped. Points are seeded again from the next good frame. This also covers a short frame, so rows of an older picture left in the buffer are never read as new.

Pyramid builder
---------------

Level 0 is the captured image. Level ``L+1`` is level ``L`` smoothed with the separable kernel ``[1 4 6 4 1]`` in both directions, then decimated to even rows and columns::

    P[L+1](y, x) = rnd( sum_{i,j=-2..2} k[i] k[j] P[L](mirror(2y+i, H_L), mirror(2x+j, W_L)), 8 )

with ``k = [1, 4, 6, 4, 1]``. The weights sum to 256, so the result is a 12-bit pixel without clamping.

Pixels are packed three to a 36-bit SRAM word with the leftmost pixel in bits ``[11:0]``, the next in ``[23:12]`` and the third in ``[35:24]``. A row of level ``L`` takes ``ceil(W_L / 3)`` words, and the unused pixel positions of the last word are zero. The buffer layout is given in ``interface.rst``.

Corner detector
---------------

The detector runs on level 0 as the frame streams in.

Gradients use the Scharr kernels on the 3x3 neighbourhood, for ``1 <= x <= W-2`` and ``1 <= y <= H-2``::

    gx = 3 (P(y-1,x+1) - P(y-1,x-1)) + 10 (P(y,x+1) - P(y,x-1)) + 3 (P(y+1,x+1) - P(y+1,x-1))
    gy = 3 (P(y+1,x-1) - P(y-1,x-1)) + 10 (P(y+1,x) - P(y-1,x)) + 3 (P(y+1,x+1) - P(y-1,x+1))
    ex = gx >> 5,  ey = gy >> 5                      (13-bit signed)

The structure tensor sums run over the 3x3 window centred on the pixel, for ``2 <= x <= W-3`` and ``2 <= y <= H-3``::

    Sxx = sum ex*ex,  Sxy = sum ex*ey,  Syy = sum ey*ey
    a = Sxx >> 12,  b = Sxy >> 12,  c = Syy >> 12
    R = a*c - b*b - (((a + c) * (a + c)) >> 4)        (36-bit signed)

A pixel is a candidate when all of these hold:

* ``3 <= x <= W-4`` and ``3 <= y <= H-4``,
* it lies inside the region of interest,
* ``R > HARRIS_THRESH`` (the register is an unsigned 32-bit value),
* ``R`` is strictly greater than the four neighbours that precede it in raster order, ``(y-1, x-1)``, ``(y-1, x)``, ``(y-1, x+1)`` and ``(y, x-1)``, and greater than or equal to the four that follow it.

The region of interest is the row band of the thesis, section 4.1.5, with a column band of the same form for the vehicle's body::

    ht = H*HPT/100,  hb = H*(100-HPB)/100,  wl = W*WPL/100,  wr = W*(100-WPR)/100

A pixel is masked when ``y < ht`` or ``y > hb`` or ``x < wl`` or ``x > wr``. ``HPT + HPB`` and ``WPL + WPR`` must each be at most 100.

The image is divided into cells of 32x32 pixels, ``ceil(W/32)`` by ``ceil(H/32)`` (40 by 25 at full size), numbered in raster order. The detector keeps the best two candidates of each cell in the candidate table of the frame. A new candidate replaces the best when its ``R`` is strictly greater, and the old best becomes the second. Otherwise it replaces the second when the second is empty or its ``R`` is strictly greater. Ties therefore keep the earlier candidate in raster order. The table stores each candidate as its integer position and a valid bit.

Points, batches and slots
-------------------------

Each camera has 384 slots. A slot is free or live, and a live slot holds a position in level-0 Q.5 coordinates (``x`` in 16 bits, ``y`` in 15 bits).

Frame ``n``'s batch runs once frame ``n``'s pyramid is complete in SRAM. The batch has three steps:

1. If frame ``n-1`` is valid, consecutive and of the same geometry, every live slot is tracked forward from ``n-1`` into ``n`` and then backward from ``n`` into ``n-1``. Otherwise every slot is freed first, without a record, and the batch only seeds.
2. Replacement fills free slots from frame ``n``'s candidate table.
3. The record block of frame ``n`` is written, and the forwarder sends it after the active image of frame ``n+1``.

A batch takes all tracking settings (``HUBER_K``, ``MIN_EIG``, ``ITER_MAX``, ``STOP_EPS``, ``RT_THRESH``, ``CUTOFF``, ``TRACK_ENABLE``) from frame ``n``'s settings tag. When ``TRACK_ENABLE`` is 0 in that tag, every slot is freed, nothing is seeded and the block carries a header with no records.

A frame that is invalid (frame error, clock loss, or a write cut by a reset) gets no batch. Its block is a header without records, and every slot is freed.

Tracking a point
----------------

A track runs through levels 2, 1 and 0. For a forward track the previous image is frame ``n-1`` at the slot's position ``p``, and the next image is frame ``n``. For a backward track the previous image is frame ``n`` at the forward result ``q`` and the next image is frame ``n-1``.

At level ``L`` the point is ``pL = p >> L`` (Q.5, per axis). The running displacement ``v`` starts at zero on level 2 and doubles from one level to the next (``v = 2v``). The result of the track is ``p + v`` after level 0.

Level track
~~~~~~~~~~~

Let ``(ix, iy) = pL >> 5`` and ``(fx, fy) = pL & 31``. Let ``(jx, jy) = (pL + v) >> 5`` at the start of the level.

The level fails with status *outside* when the previous window ``ix-7..ix+7, iy-7..iy+7`` or the next window ``jx-7..jx+7, jy-7..jy+7`` lies wholly outside ``[0, W_L) x [0, H_L)``.

The previous patch is the 18x18 block of level ``L`` of the previous image with its top-left pixel at ``(ix-8, iy-8)``, and the next patch is the 24x24 block of the next image with its top-left pixel at ``(jx-11, jy-11)``. A patch pixel at image position ``(y, x)`` is read from ``(mirror(y, H_L), mirror(x, W_L))``, so patches near an edge hold reflect-101 pixels.

The gradient of the previous patch uses the Scharr kernels (as for the corner detector, without the shift) on patch pixels, with a constant border: the gradient at an image position outside ``[0, W_L) x [0, H_L)`` is zero. The raw gradient is 18-bit signed.

Bilinear weights are ``w00 = (32-fx)(32-fy)``, ``w01 = fx(32-fy)``, ``w10 = (32-fx)fy``, ``w11 = fx*fy``. They sum to 1024.

Prologue pass
~~~~~~~~~~~~~

For each window pixel ``(i, j)``, ``i, j`` in ``-7..7``, the prologue interpolates at ``(iy+i, ix+j)`` with the weights of ``pL``::

    I  = rnd(w00 P(iy+i, ix+j) + w01 P(iy+i, ix+j+1) + w10 P(iy+i+1, ix+j) + w11 P(iy+i+1, ix+j+1), 6)    (12.4 unsigned)
    Ix = rnd(same weights applied to gx, 11)                                                             (17-bit signed)
    Iy = rnd(same weights applied to gy, 11)                                                             (17-bit signed)

``I``, ``Ix`` and ``Iy`` of the 225 window pixels are kept for the iteration passes. The prologue also accumulates the unweighted sums ``Gxx = sum Ix*Ix``, ``Gxy = sum Ix*Iy`` and ``Gyy = sum Iy*Iy``. The level fails with status *low eigenvalue* unless the minimum eigenvalue test below passes on them.

Iteration pass
~~~~~~~~~~~~~~

Let ``(kx, ky) = (pL + v) >> 5`` and ``(gx, gy) = (pL + v) & 31``, with bilinear weights ``u00..u11`` formed from ``gx, gy`` as above. For each window pixel::

    J   = rnd(u00 N(ky+i, kx+j) + u01 N(ky+i, kx+j+1) + u10 N(ky+i+1, kx+j) + u11 N(ky+i+1, kx+j+1), 6)
    r   = J - I                                         (17-bit signed, 12.4)
    psi = r            when |r| <= K, else sign(r)*K
    w   = 32768        when |r| <= K, else huber(|r|, K)      (Q1.15 unsigned)
    wx  = rnd(w*Ix, 15),  wy = rnd(w*Iy, 15)
    Gxx += wx*Ix,  Gxy += wx*Iy,  Gyy += wy*Iy,  bx += psi*Ix,  by += psi*Iy
    E   += |psi| * |r|

``N`` is the next patch and ``K`` is ``HUBER_K`` (12.4 units). The sums start at zero on every pass, so the 2x2 system is built again on every iteration. Every product is below 2^32 in magnitude and 225 of them fit a 41-bit signed accumulator, so the sums never overflow.

``E`` is the weighted residual of the pass. Its term is ``r*r`` when ``|r| <= K`` and ``K*|r|`` otherwise, so it is never negative. A term is at most 65520^2, and 225 of them stay below 2^40, so ``E`` is kept exactly in 40 unsigned bits without rounding.

Huber weight
~~~~~~~~~~~~

``huber(n, K)`` for ``n > K`` uses a 256-entry reciprocal table ``RECIP[i] = rnd(2^18 / (256 + i), 1)`` for ``i = 0..255`` (values 256 to 512)::

    s   = index of the most significant set bit of n      (0..15)
    m   = n << (15 - s)                                    (16 bits, bit 15 set)
    idx = (m >> 7) & 255
    t   = K * RECIP[idx]
    w   = t >> (s - 6)   when s >= 6,   t << (6 - s)  when s < 6
    huber = min(w, 32767)

Solver
~~~~~~

The solver takes the five sums of a pass. It first brings them to 18 bits::

    M  = max(Gxx, Gyy)
    s  = max(0, bitlength(M) - 17)
    A  = Gxx >> s,  B = Gxy >> s,  C = Gyy >> s
    bx' = clamp(bx >> s, -2^24, 2^24 - 1),  by' = clamp(by >> s, -2^24, 2^24 - 1)

The minimum eigenvalue test, on the prologue sums, passes when ``A >= T``, ``C >= T`` and ``(A - T)(C - T) >= B*B``, with ``T = (MIN_EIG << 8) >> s``. This is the exact condition that both eigenvalues are at least ``MIN_EIG * 256`` up to the shift, and it needs no square root.

On an iteration pass::

    det = A*C - B*B
    nx  = C*bx' - B*by',  ny = A*by' - B*bx'
    dx  = -sat((32*nx) / det),  dy = -sat((32*ny) / det)

``sat`` limits the quotient magnitude to 2047, keeping its sign. The level fails with status *singular* when ``det <= 0``. Because ``32*nx / det`` is exact integer division truncated toward zero, the solver can use a sequential divider.

The update is ``v = v + (dx, dy)``. Let ``(mx, my) = (pL + v) >> 5``. After every pass, the last one included, the level fails with status *left patch* when ``|mx - jx| > 4`` or ``|my - jy| > 4``, because the next window would leave the fetched patch. The level ends after the pass when ``dx*dx + dy*dy < STOP_EPS*STOP_EPS`` or when ``ITER_MAX`` passes have run. With ``ITER_MAX`` 0 a level ends after its prologue with status 0 and ``v`` unchanged.

Round trip
~~~~~~~~~~

A forward track that ends with ``q = p + v`` outside ``[0, 32W) x [0, 32H)`` fails with status *outside*. The backward track starts from ``q`` and ends at ``b``. With ``e = b - p`` the point fails with status *round trip* when ``ex*ex + ey*ey > RT_THRESH*RT_THRESH``, and a backward track that fails in any level fails the point with that level's status. A point that passes keeps ``q`` as its new position.

Residual and iteration count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each record describes the fit that produced its reported motion, which is level 0 of the forward track. The iteration count is the number of iteration passes that this level track ran, counting the pass that met the stop rule, so it lies between 1 and ``ITER_MAX``. The residual is ``E`` of its last iteration pass. A level track that runs no iteration pass (a window outside, a low eigenvalue or ``ITER_MAX`` 0) has a count of 0 and an ``E`` of 0, because the count and the sum are cleared when a level starts.

The record carries ``E`` as a 16-bit residual code with a 5-bit exponent and an 11-bit mantissa::

    L    = bitlength(E)          (0 for E = 0)
    e    = max(0, L - 11)
    m    = E >> e                (below 2^11)
    code = (e << 11) | m

A value of ``E`` below 2048 is carried exactly. Above that the code keeps the leading 11 bits and truncates the rest, and ``m << e`` gives ``E`` rounded down to that precision. The code never decreases as ``E`` grows, so codes can be compared directly.

Whether a record carries the two fields depends on its status:

* Status 0 and 1 always carry them.
* Status 2 to 5 carry them when the forward track finished level 0 with status 0, which means that the backward track failed or that ``q`` lay outside the image. They carry zeros when the forward track failed in a level.
* Status 6 and 7 always carry zeros. A timed-out point's fields are forced to zero when its record is written, because whether its forward track had finished before the cut depends on the phase of the clocks.

A failed slot that takes a seed in the same batch keeps the fields of its failed track. Only the forward track's level 0 sets the fields, so a later backward failure, round-trip failure or seed never changes them.

Replacement
~~~~~~~~~~~

Replacement runs after every point of the batch is finished or timed out. A survivor is a slot that passed its round trip. The cell of a position ``(x, y)`` in Q.5 is ``(x >> 10, y >> 10)``. For every cell the batch counts its survivors, saturating at 2, and keeps the position of the survivor with the lowest slot number.

Candidates are then offered in two rounds. Round 0 offers the best candidate of every cell, and round 1 the second, each round in cell raster order. A candidate at integer position ``(cx, cy)`` is accepted when its cell has fewer than two points and, if the cell has one, ``|cx - (sx >> 5)| > 3`` or ``|cy - (sy >> 5)| > 3`` for the kept position ``(sx, sy)``. An accepted candidate takes the lowest-numbered free slot with position ``(32cx, 32cy)``, the cell's count goes up by one, and if the cell was empty the candidate becomes its kept position. Replacement stops when no slot is free.

This lets a cell that lost one of two points take a new corner while its other point survives, and keeps the new corner away from the survivor.

Cutoff
~~~~~~

Frame ``n``'s batch must end before its block is due. It is cut when capture of frame ``n+1`` starts line ``CUTOFF`` (counted from 0), or when ``FV`` of frame ``n+1`` falls before that line. At the cut every engine abandons its task at once, every unfinished point gets status *timed out* and is freed, and replacement and the record block follow. Replacement and record writing after the cut take up to about 3,000 ``clk_trk`` cycles (33 us), so ``CUTOFF`` must leave at least that long before ``FV`` of frame ``n+1`` falls. At full size that is 2 lines, and ``CUTOFF`` must be at most ``H - 4``. A block that is not ready when it is due goes out empty with the late flag. When at least one point timed out, the header of block ``n`` carries the late flag and the channel's late counter counts one. A block whose frame had no batch counts as late only when the frame had ``TRACK_ENABLE`` 1 and no known frame error and was dropped because its batch could not start before the next frame ended. The host then misses a point list that it expected, so that empty block carries the late flag and counts.

Which points finish before the cut depends on the timing of the clocks, so the model takes the list of timed-out slots of a frame as an input when a test needs it.

Record block
~~~~~~~~~~~~

The block of frame ``n`` holds one record for every slot that was live before the batch or is live after it, in slot order. The status codes and the record layout are in ``interface.rst``. A slot that failed and was refilled in the same batch has its failure status and the seed flag.

Scheduling
----------

The scheduler hands out forward tracks in slot order and a backward track as soon as its forward track finishes. Each engine holds two contexts and alternates passes between them, so one context's solve overlaps the other's accumulation. A context that waits for a patch lets the other context run. Which engine runs which track, and in what order tracks finish, is free and does not change any result, except which points are timed out at a cut.

Settings commit
---------------

The host writes settings into staging registers and then writes ``COMMIT``, which copies every staging register of both channels into the committed set at once. Each channel copies the committed set into the settings tag of a frame at the rising edge of its ``FV``. The capture, pyramid and corner detector of a frame use that frame's tag, and frame ``n``'s batch uses frame ``n``'s tag. A ``COMMIT`` whose last ``SCLK`` rising edge is less than 8 ``clk_trk`` cycles plus 3 sensor clock cycles before or after the sensor clock edge that first samples ``FV`` high can land in either frame, never half in each. A change of ``WIDTH`` or ``HEIGHT`` makes the previous frame unusable for tracking, so every point is dropped and seeded again from the first frame of the new size.

The sensor must leave at least 16 sensor clock cycles between the rising edge of ``FV`` and the first ``LV`` of a frame, because the pclk side takes the tag over a handshake.

Clock loss and return
---------------------

A monitor in ``clk_trk`` watches a toggle from each sensor clock. A channel's clock is lost when its toggle has not changed for 64 ``clk_trk`` cycles (711 ns). The loss is handled as an abort sequenced from ``clk_trk``:

1. the channel's tracking stops at once, and its points, records and buffer claims are dropped,
2. the channel's SRAM arbiter stops taking writes and the partly written buffer is marked invalid,
3. only then is the sensor-side reset asserted, asynchronously because that clock is dead.

The clock has returned when its toggle (the sensor clock divided by 8) has run for 1,024 ``clk_trk`` cycles with no gap of 16 cycles or more between changes (11.4 us, inside the 16 us return time and the 5-line blanking). The channel's events stay ignored for a hold-off of 16 cycles more, and the sensor-side reset and the SRAM flush are released as it ends, through the domains' own synchronizers, so the channel takes every event of a sensor side that has left reset. The channel forwards from the next ``FV`` rising edge. The first complete frame ``k`` after the return carries the resumed flag in the header that follows its active image, with no records. Its corners seed the points, block ``k`` (sent after frame ``k+1``) holds the seeds, and tracked motion follows in block ``k+1``. The other channel carries on bit for bit throughout.

A system reset does not end an outage. The monitor keeps one flag per camera that only configuration clears, and sets it when the clock is first present. When the system reset ends with a flagged clock absent, that clock is lost 64 ``clk_trk`` cycles later, exactly as if it had stopped then. The loss counter counts one, the loss interrupt bit is set, and the sensor side stays in its clock-loss reset until the return is detected. The first block after the return carries the resumed flag. The loss is counted again because the reset cleared the counter and the interrupt status, and the host needs both to learn that the channel is down.

A sensor whose clock first starts after the device leaves reset is never treated as lost, because its flag is clear. Its channel leaves reset on the first clock edges and starts from the next ``FV`` rising edge, and its first block carries no resumed flag. That is the power-up start, and ``STATUS`` shows when the clock is present. A flagged clock that returns before the system reset ends starts in the same way. A return within 2 us of the end of the reset can take either path, so the model rejects a scenario that puts one there.

Resets
------

Every domain has asynchronous assertion and synchronous release, and no port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Effect
   * - System
     - ``RESET_N`` low, or the PLL not locked
     - Every register returns to its reset value, except the clock monitors' present-once flags. Both channels restart from the next ``FV`` rising edge with every slot free, frame numbers from 0 and the late counters at 0.
   * - Sensor side of one channel
     - Loss of that sensor clock (including a clock absent when the system reset ends), or the system reset
     - Capture, pyramid, corner detector and forwarder of that channel stop, and the forwarder drives ``LV`` and ``FV`` low. The other channel is untouched.
   * - QSPI front end
     - ``CS_N`` high
     - The bit counter and shift register of the ``qspi_sclk`` side are cleared between transfers. The system reset acts on the ``clk_trk`` side of the handshake, which answers every access during reset with the not-ready response.

A loss of PLL lock is a system reset for as long as ``LOCK`` is low. The reset asserts asynchronously, so it reaches every domain even when the PLL stops ``clk_sram`` and ``clk_trk``. The sensor clocks keep running, but both sensor sides are in reset, so both video ports hold ``LV`` and ``FV`` low and their forwarded clocks keep toggling. A host access during the loss gets the not-ready response. When ``LOCK`` rises again, the design leaves reset as after power-up: both channels start at their next ``FV`` rising edge with frame number 0, and the first block after the loss has no records. You must write the settings and ``IRQ_ENABLE`` again and commit, because they are back at their reset values. No register records a lock loss once it has ended, but the embedded headers show the restart, because their frame numbers begin again from 0. The time the PLL takes to lock again is its own and is not part of this specification.

Error handling
--------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Line length or line count wrong, ``FV`` falling inside a line
     - Frame error. The buffer is invalid, the block carries the frame-error flag and no records, points are dropped, the error counter counts one.
   * - Write FIFO full
     - Cannot occur at the specified rates, because the arbiter serves writes first above the watermark. If it did occur the frame would be marked with a frame error.
   * - QSPI transfer cut short by ``CS_N``
     - No register changes. A read returns whatever bits were shifted before the cut.
   * - Block not ready when the forwarder starts it
     - The header carries the late flag and no records. The cutoff makes this unreachable in normal operation.
