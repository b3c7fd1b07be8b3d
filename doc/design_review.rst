Design review
=============

The plan was reviewed before design work by working concrete cases through it: rates, buffer depths, clock crossings, resources and pins. Each row below is a fault that a failing case showed, with the fix that the specification now carries and the test or run that covers it. Rows 1 to 7 come from the first review of the plan, rows 8 to 12 from a second review, rows 13 to 16 from cases worked while the interfaces were fixed, rows 17 to 19 from cases worked on the pin timing after the third full-size run, row 20 from the rate sign-off, row 21 from a top-level case that fails on the present RTL, and rows 22 to 25 from cases worked through the residual and iteration count of record format 2, and row 26 from cases worked through the engine changes for timing closure. Test cases are folders under ``tests/cases``, and their status is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``pclk_a`` stops at line 300 while batch ``n`` is at slot 200. Channel A's tracking, solver and arbiter keep running, a record waits at a held port of the shared point table, and channel B is late for the whole outage. At the return, stale records go out under the resumed flag and the writer restarts over a buffer still being read.
     - high
     - A loss is an abort sequenced from ``clk_trk``: tracking stops, points, records and claims are dropped, the write FIFO is flushed and the buffer marked invalid, and only then is the sensor side reset. One buffer manager per channel owns the buffers, each channel has its own tracker, solver, point table and record path.
     - ``clock_loss_frame``, ``clock_loss_tracking``, ``clock_loss_block``, with channel B compared word for word; the Murphi model with a loss in every state (``make model``)
   * - 2
     - Stalls of 3.5 ms against 3.3 ms of slack end batch ``n`` late, frame ``n+2`` writes over a buffer still read, and the single record block is overwritten while it is sent.
     - high
     - Hard cutoff at line ``CUTOFF`` of frame ``n+1``, timed-out points, late flag and counter, and a ping-pong record buffer.
     - ``cutoff_early`` (two runs, timed-out slots fed back to the model)
   * - 3
     - ``RESET_N`` is released while SCLK is idle. A synchronous release on ``qspi_sclk`` eats the first edges of the next transfer, so the opcode is lost.
     - medium
     - The QSPI shift logic is reset by ``CS_N`` high, and the system reset acts on the ``clk_trk`` side, which answers not-ready during reset.
     - ``reset_qspi``; ``tb/unit/host``
   * - 4
     - The clock returns just after an ``FV`` rising edge with a 1 ms return time, so the first point list comes 3 frames later, and the late counter counts every power-up and resume.
     - medium
     - Return time of 11.4 us, a resumed header with no records on the first complete frame, seeds after the next frame, and late counted only for a batch that ran and was cut.
     - ``clock_return``
   * - 5
     - Settings shadowed at each domain's frame start have no single frame start in ``clk_trk``, so a region change straddling ``FV`` is half applied and the model cannot follow.
     - medium
     - Staging registers, one commit, a settings tag per frame, and batches that take their tag from frame ``n``.
     - ``settings_mid_frame``
   * - 6
     - One candidate per 40x40 cell and refill only of empty cells leave at least 46 slots empty with ``HPT = 35`` and a 20% body band.
     - medium
     - 32x32 cells with the best two candidates each.
     - ``small_region``; model scenes ``roi`` and ``thesis`` in ``runs/model-scenes.md``
   * - 7
     - A corner at (20, 500) fails its first track because its level-2 window reaches column -2, and is seeded again every frame.
     - medium
     - Patches are read from reflect-101 addresses and gradients outside the image are zero. A level fails only when a window is wholly outside.
     - ``edge_points``; model scene ``edges``
   * - 8
     - One point fails in each of 100 cells that still hold a survivor. No cell is eligible for refill, so the list sinks towards 192 points although the candidate table has corners there.
     - medium
     - A cell with fewer than two points takes candidates, and a candidate within 3 pixels of the cell's survivor is skipped.
     - ``round_trip_replace``; model unit test group ``replacement``
   * - 9
     - Frame 10 ends after 500 lines. Its buffer still holds rows of frame 7 below, a point there is tracked into frame 7's picture, and the round trip passes.
     - high
     - A frame with a frame error is invalid for tracking. Its block carries the frame-error flag and no records, and points are seeded again from the next good frame.
     - ``short_frame``, ``line_length``
   * - 10
     - Frame ``n+1`` ends at line 400, before a cutoff at 790, so the cut never comes, the block is incomplete and frame ``n+2`` finds no free buffer.
     - high
     - ``FV`` falling before the cutoff line cuts the batch.
     - ``frame_before_cutoff``
   * - 11
     - The host finishes a write and SCLK stops. ``RESET_N`` resets the ``clk_trk`` side's last-seen toggle, so the settled toggle looks new and the old write runs again on fresh registers.
     - medium
     - The ``clk_trk`` side keeps its synchronizer running in reset and its last-seen value follows it, so a reset never makes a request. A dropped access is never executed later, and the read answer has no reset.
     - ``tb/unit/host`` (fails with the old reset), ``reset_qspi``
   * - 12
     - A new round-trip threshold is committed between frames 10 and 11, and the batch from 10 to 11 reads two tags. A geometry change leaves two pictures of different sizes.
     - medium
     - A batch into frame ``n`` takes every tracking setting from frame ``n``'s tag. A change of geometry drops every point and seeds from the first frame of the new size.
     - ``rt_thresh_commit``, ``geometry_change``
   * - 13
     - Four engines at the worst case need 900 patch pixels per 2,025-cycle level track each, 1.8 pixels per cycle, but the fetch unit delivered one.
     - high
     - Patch writes carry three pixels of a row.
     - engine and fetch unit tests; full-length run
   * - 14
     - The plan's clock monitor sampled a 40 MHz toggle at 90 MHz and required a change on every sample, which never happens.
     - medium
     - The sensor clock is divided by 8 before it is synchronized, and presence means no gap over 16 cycles for 1,024 cycles.
     - ``clock_loss_frame``, ``clock_return``
   * - 15
     - The first bus description had read data one edge after the write data edge, so a write right after a read drove ``DQ`` while the SRAM still held it.
     - medium
     - Read and write data both use the second edge after the command, as in a pipelined NoBL part.
     - SRAM model contention check in every top-level case
   * - 16
     - QSPI read data launched after the falling edge leaves no setup margin at 50 MHz once the clock insertion and output delays of the device are counted.
     - medium
     - Read data is launched on the rising edge and sampled by the host on the next one.
     - ``tb/unit/host``; ``budgets.rst``
   * - 17
     - The SRAM budget counts on command, address, write data and output enable leaving from I/O-cell flops and on read data captured in an I/O flop, but no RTL or flow setting asks for that. A pin flop left in the fabric adds its routing to the pad to the 1.13 ns command setup margin, and the DQ capture flop on ``clk_sram_rd`` cannot share an I/O cell with the DQ output flop on ``clk_sram``, because an ECP5 I/O cell has one clock.
     - high
     - Every registered pin is an instantiated I/O register cell with a keep attribute, DQ uses a ``BB`` driven straight from its own tristate flop, and the read capture moves to ``clk_sram`` while the SRAM clock is forwarded from a PLL output that leads ``clk_sram`` by the read phase.
     - ``flow/check_iologic.py`` on the packed design in CI and on every routed seed; fault row 6
   * - 18
     - The sensor input hold margin is -0.8 ns with the assumed figures, because the PCLK insertion delay to the capture flop can reach 3.5 ns, and it was left to a board whose pinout is already frozen.
     - high
     - The PIO input delay (``DELAYG``, 72 taps) sits in front of the I/O capture flop on data, ``LV`` and ``FV``, which gives positive setup and hold over the assumed tap range.
     - ``budgets.rst``; ``flow/check_iologic.py`` checks the delay value on every sensor input
   * - 19
     - Channel B's controller drives its 21 address pins in bank 4 at the bottom from bank 1 at the top right, and channel A's high address pins are in bank 1 while the rest of its bus is in bank 0. In the third full-size run the reset net from channel B's synchronizer to the ``sram_b_addr`` pin register took 6.70 ns of routing on seed 2, more than the 6.67 ns period, and the address path from the controller has nothing between it and the pin.
     - high
     - Two fabric register stages on every SRAM output of both channels keep command, address, write data and output enable at equal latency, and the read latency grows by two cycles.
     - ``tb/unit/memory``; every top-level case; ``runs/release-1.0.md``, where ``clk_sram`` meets 150 MHz on every seed with the stages placed freely (the floorplan regions for them are not applied)
   * - 20
     - The only rate run (``full_length``) had tracking batches of 9.9 ms, because most level tracks stop after one or two passes. No run had every point at eight passes on every level, so the worst case of about 14.0 ms in ``budgets.rst`` and the 2.4 ms it leaves before the cut were never shown, and a late point list is a failure.
     - high
     - The ``worst_rate`` case sets ``STOP_EPS`` to 0, so that all 2,304 level tracks of every batch run 8 passes in the model. Its target fails on a late, cut or overdue batch and on a batch load above 105 M words/s. At ``90b4d10`` a batch took 14.13 ms, 86% of the window to the cut, at 80 M words/s.
     - ``make signoff-worst-rate`` (``runs/signoff-worst-rate.md``)
   * - 21
     - ``RESET_N`` falls while camera A's clock is stopped. The clock monitor restarts with the clock absent, and the buffer manager takes a loss only once it has seen the clock after the reset, so no clock-loss reset is asserted. The sensor side leaves reset on the first two edges of the returning clock instead of after the 11.4 us return detection, and no block after the return carries the resumed flag, so the host is never told that the channel resumed.
     - low
     - Each clock monitor keeps a flag without reset that is set once its clock has been present. A flagged clock that has not toggled for 64 cycles after the reset is reported lost, and the buffer manager takes it like any other loss: it is counted, raises its interrupt bit and holds the sensor side in reset until the return is detected. A clock that first starts after the reset is not lost, so a late sensor at power-up gives no resumed flag. The model follows the same rule.
     - ``reset_during_outage`` (resumed header 232.6 us after the return, ``A.LOSS_COUNT`` 1 and ``IRQ_STATUS`` bit 4 after the reset)
   * - 22
     - A point finishes its forward track, fails its round trip and takes a seed from the free queue in the same batch. With the count and code carried in the result word, the write of the round-trip status and of the seed rewrites the whole word, so the record of the failed point carries zeros. A backward failure of any status loses the fields in the same way.
     - high
     - The point table keeps each slot's 20 bits in a table of its own with its own write enable. The table is cleared in the batch-start sweep, written only by the level-0 result of a forward task that ends with status 0, and read beside the result word when the record is written.
     - ``residual_reseed``; model unit test group ``fit rule``
   * - 23
     - A point's forward track finishes a few cycles before the cut, and its backward track is abandoned. Whether its timed-out record carried the forward fields depended on where the cut fell against the engine's passes, which the model cannot know from the list of timed-out slots.
     - medium
     - Records with status 6 and 7 carry zeros, forced when the record is written.
     - ``cutoff_early`` and ``frame_before_cutoff``, which check that timed-out points carry zeros; model unit test group ``fit rule``
   * - 24
     - A 16-bit field holding ``E >> 11`` saturates at ``E = 2^27``. A uniform residual of about 48 grey levels reaches that (``r`` = 772 in 12.4 units, 225 x 772^2 = 1.34 x 10^8), inside the default ``HUBER_K`` of 64 grey levels, so an exposure step or an occluded window reads the same as any worse fit. In the full-size model scenes the tracked points more than a pixel off have a median ``E`` from 1.1 x 10^8 to 7.7 x 10^8 (``runs/model-scenes.md``).
     - medium
     - The record carries a floating-point residual code with a 5-bit exponent and an 11-bit mantissa. It holds every ``E`` below 2^40, which covers every sum of 225 terms, and never saturates.
     - ``residual_exposure``; model unit test group ``residual code``
   * - 25
     - ``ITER_MAX`` 0 is committed after a batch with real residuals. Every level then ends after its prologue without an iteration pass, and an engine context that clears its count and sum only when an iteration pass starts reports the count and residual of the last level track that it ran before.
     - low
     - Each engine context clears its count and sum when a level starts, so a level track without an iteration pass has a count of 0 and a residual of 0.
     - ``residual_iter_zero``; model unit test group ``iter zero``
   * - 26
     - A cut or a clock loss aborts the engines one to three cycles after the fetch unit's ``pw_done`` for a patch. The engine delays the pulse by four cycles and clears its patch counts at the abort, so the late pulse counts the context's outstanding patches down from 0 to 3. The context is never free again, the engine never reports idle, and the point table waits in its cutoff or abort state until a system reset. The top-level cases and the engine unit test placed no abort in that window.
     - high
     - The engine drops every done pulse still in its delay at an abort.
     - ``tb/unit/engine/tb_abort_done.v`` in ``tb/unit/engine/run.sh``, aborts one to five cycles after a done pulse, which fails on the former RTL for one to three cycles

Changes for timing closure
--------------------------

Changes that alter a unit's structure, a pipeline or a crossing were reviewed by working cases through the RTL against the requirements and the plan. The synchronizer, abort copy and engine changes were reviewed before the release 1.2 run, and the preset of the SRAM control pins and the registered patch request after it. The table gives each case, its outcome and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Change
     - Case and outcome
     - Covered by
   * - Pulse synchronizers without a reset gate
     - System reset: clearing a source toggle gives one stray pulse within three ``clk_trk`` edges, while the buffer manager's copy is asserted. It is released five edges after ``RESET_N`` rises and never sees the pulse.
     - ``reset_mid_batch``, ``reset_during_outage``, ``status_registers``
   * - Pulse synchronizers without a reset gate
     - Clock loss and return, and a source reset while the manager runs: the pulses arrive in the manager's ``AB_RESET`` state, which drops every event, and the released source leaves its toggle at 0.
     - ``clock_loss_frame``, ``clock_loss_tracking``, ``clock_loss_block``, ``clock_return_phase``; ``tb/unit/buffers``
   * - Pulse synchronizers without a reset gate
     - A sensor clock that has never run: the source toggle is cleared by the asynchronous set of its ``reset_sync``, so no pulse is pending when the manager leaves reset.
     - ``clock_late_start``
   * - Pulse synchronizers without a reset gate
     - A pulse in the cycle in which the ``clk_trk`` copies are released: the synchronizers' copy and the manager's copy are two flops of one ``reset_copies`` and release on the same edge, so the outcome is as before the change. A pulse before that edge is lost and one after it is taken on the next edge.
     - ``tb/unit/common/tb_pulse_release.v``, which releases ``RESET_N`` 480 times with a frame start and a frame written on each of the first 30 source edges, and fault row 15
   * - Pulse synchronizers without a reset gate
     - Power-up in a four-state simulator: the event wires are unknown for three cycles inside reset, while every manager flop is held in reset and no register without a reset samples an event.
     - ``four_state`` (Icarus), whose check reads the output ports only
   * - ``engine_abort`` copies
     - Abort and cutoff: the five copies share one input, clock and reset, so they cannot differ, and each engine and the fetch unit see the value of the former single flop in the same cycle.
     - ``tb/unit/table`` (copies check, caught the planted fault ``abort_copy``), ``cutoff_early``, ``frame_before_cutoff``, ``clock_loss_tracking`` with ``abort_wait_check``
   * - Engine stages 16 to 20 shared by the prologue and the iteration
     - One context in its prologue and the other iterating: a pass of the other kind starts only when all 24 stages are empty, and the stage multiplexer changes a cycle after the pass mode, so no item is in stages 15 and 16 when it changes. After an abort nothing issues until the context checks again.
     - ``tb/unit/engine`` model vectors and every top-level case; no planted fault targets the multiplexer
   * - Sums cleared through the flop reset a stage ahead
     - Back-to-back passes are at least 6 cycles apart, so the sums are taken 5 cycles and the residual sum 4 cycles before the next clear takes effect. An abort in the clear cycle clears sums that are dropped anyway.
     - ``tb/unit/engine`` and its planted fault ``zero_hi_e``, and the aborts that ``tb/unit/engine/run.sh`` places in each of the four clear cycles
   * - One residual coder on the sums register
     - The residual sum is loaded 15 cycles after the last issue, its code has settled 3 cycles later, and the solver can take the pass 9 cycles after the load. With ``ITER_MAX`` 0 the context keeps the zero written when the level starts.
     - settle check in ``engine_core``, planted faults of ``tb/unit/engine``, ``residual_iter_zero``
   * - Geometry registers outside the reset processes
     - During reset the context state is idle and no task is taken, so the registers write what they did before. They had no reset value before either.
     - ``reset_mid_batch``; ``four_state`` was not run on the change
   * - Settings copy in each engine
     - ``batch_start`` and the settings change on one edge, and the point table's sweep of 384 slots and its first decisions put the first task about 390 cycles later. After a cut or an abort the batch ends only when every engine is idle.
     - simulation check in ``track_engine`` in every top-level case, which fails ``basic`` with a planted stale copy of ``HUBER_K``; ``settings_after_cut``, whose batch with new settings starts 10.3 us after the cut batch's abort, and fault row 14
   * - Engine abort in every engine state
     - An abort in a clear cycle of the sums, in the cycle in which a result would load or while a loaded result waits: every engine is idle within 32 cycles, the aborted engine takes the next task, and the results that follow match the model. An abort in mid-pass was worked by reasoning only. An abort just after a done pulse is row 26.
     - the aborts placed by ``tb/unit/engine/run.sh`` and fault row 16; one random abort per engine unit run and one or two per top-level case
   * - Asynchronous preset of the SRAM control pins
     - ``RESET_N`` falls before the SRAM edge that takes a read or a write: the three controls rise as the reset arrives, within the 20.0 ns allowance on every routed seed.
     - ``reset_mid_batch`` with ``+reset_align``, ``reset_delay.py`` on every routed seed, ``flow/reset_delay_test.sh``
   * - Asynchronous preset of the SRAM control pins
     - ``RESET_N`` falls after the SRAM edge of a read: ``OE_N`` stops the SRAM driving, the read data is dropped and the tristate stages never drive into the read.
     - ``reset_edge_read_a`` (bank A) and ``reset_edge_write_a`` (bank B), 0.5 ns after the edge
   * - Asynchronous preset of the SRAM control pins
     - ``RESET_N`` falls after the SRAM edge of a write and before its data reaches the pins: the tristate stage is reset and the SRAM writes a released ``DQ``, which is harmless because every buffer is invalid after a reset. The testbench's SRAM model failed such a write as unknown data under Icarus, and under Verilator it read the released bus as 0 and could not see an undriven write at all. The model now drives a changing value weakly onto ``DQ``, fails a released write unless a system reset started between its command and data edges, and leaves the word of an allowed one unknown (``interface.rst``).
     - ``reset_edge_write_a`` (bank A) and ``reset_edge_read_a`` (bank B, two writes), 0.5 ns after the edge
   * - Asynchronous preset of the SRAM control pins
     - The reset delay check bounds each pin's delay and not the skew between them, so an SRAM edge between a late ``CE_N`` and an early ``WE_N`` takes a read with ``OE_N`` high.
     - not covered, because the testbench has no pin delays
   * - Asynchronous preset of the SRAM control pins
     - ``RESET_N`` rises: the preset and the fabric stages are released on the same edge from the same copy, the stages hold 1 for two more edges, and the first command reaches the pins four edges later, so a late release of the I/O cell's set input still gives 1.
     - ``reset_mid_batch``, ``reset_during_outage``, ``clock_late_reset``, and ``pll_unlock_batch`` for the return of the lock, at zero release delay only
   * - Asynchronous preset of the SRAM control pins
     - A clock loss or a flush: neither resets the controller, so the pins are not preset and issued commands complete. A loss of PLL lock with ``clk_sram`` stopped presets the controls, while ``DQ`` keeps its last drive until the clock returns.
     - ``clock_loss_tracking``, ``clock_loss_block``, ``clock_loss_frame``; ``pll_unlock_batch`` drops the lock during both batches with ``clk_sram`` and ``clk_trk`` stopped, but no write was in flight when they stopped
   * - Asynchronous preset of the SRAM control pins
     - Power-up and a four-state start: the registers start at 1, ``PD`` can only set them and their inputs start at 1. No other register shares the I/O cell's set input.
     - ``four_state`` (armed 7 us after reset only), ``make iologic``
   * - Registered patch request and grant as ready
     - Normal request: an engine raises ``fq_valid`` in cycle R, the fetch unit's copy ``request`` is up in R+1, and ``grant``, which is ``fq_ready``, is up in R+2, so the engine and ``accept`` see one handshake in R+2. An engine drops its request only at its own handshake or at an abort, and loads a new one only into an empty register, so its fields are those taken at the accept. A grant needs the request in the cycle before it, and both ways of dropping a request hold off the next grant (``!accept`` and then ``setup_busy``, or ``stop``), so by induction from reset the registered and the live request are equal in every grant cycle.
     - simulation check in ``patch_fetch`` in every RTL simulation; ``tb/unit/memory`` probes of every pattern
   * - Registered patch request and grant as ready
     - Abort in each cycle of a handshake: in R-1 the engine never raises the request. In R and R+1 the registered copy is still up in the next cycle, but the grant decision of those cycles is held by ``abort`` and then by ``aborting``, which is always set in the cycle after an abort, and the copy is low from R+2. In R+2 both sides see the handshake and the abort together, the engine clears its count and the fetch unit gives ``stop`` priority over ``accept``, so no setup starts and no slot is marked busy. In R+3 the engine drops the patch and the fetch unit clears setup, busy and issuing. No patch is lost, duplicated or written later.
     - ``tb/unit/memory``, aborts in every cycle from one before each request to two after each handshake, for one engine (6 cycles), two engines (11), an engine with a second request (18) and all four engines with two requests each (49)
   * - Registered patch request and grant as ready
     - Back-to-back grants: two engines requesting in cycle 2 are granted in cycles 4 and 43 at 320x200. An accept holds the next grant for one cycle through ``!accept`` and then for the whole setup through ``setup_busy``, so two grants are never in consecutive cycles, and the abort cases above apply to each grant alone. An abort of two cycles behaves as one, because ``aborting`` holds through the second.
     - ``tb/unit/memory``, the two-engine pattern with aborts of one and of two cycles
   * - Registered patch request and grant as ready
     - Abort while the fetch unit drains an earlier one: ``aborting`` stays set and ``stop`` holds every grant, row request and write until the rows already requested have come back. A request raised during the drain waits and is granted two cycles after the drain ends. The point table gives no task in the drain, because it leaves its cutoff or abort state only once the fetch unit is idle.
     - ``tb/unit/memory``, a second abort 1 to 32 cycles after an abort with rows in flight, and requests raised 3 cycles after each abort of the two-engine sweep
   * - Registered patch request and grant as ready
     - Request from an engine whose previous patch is still fetched: the engine raises it two cycles after its handshake, and the grant waits for ``busy`` of that engine, which clears with the done pulse. The grant follows two cycles later, and ``slot_ctx`` and ``slot_kind`` are written after the last write of the previous patch.
     - ``tb/unit/memory``, the pattern with two requests from one engine, second handshake in cycle 542
   * - Registered patch request and grant as ready
     - Reset in mid-grant: every engine copy and the fetch unit copy of the ``clk_trk`` reset assert together and release on one edge, so ``grant``, ``request``, the engines' requests and their counts clear together. A request in the first cycle after the release is granted two cycles later.
     - ``tb/unit/memory``, resets in the cycles around both grants of two engines, with all four engines requesting in the first cycle after each release
   * - Registered patch request and grant as ready
     - Round robin with all four engines requesting: the grant picks ``accept_next`` first and skips busy engines, so the first four grants after an abort or reset go to four different engines in cyclic order.
     - ``tb/unit/memory``, which checks the order after every abort and reset
   * - Registered patch request and grant as ready
     - Rate: when the fetch unit is free, a request is granted in the second cycle after it rises instead of the first. That costs at most one cycle of patch latency per request, at most 1,152 cycles (12.8 us) in a worst-case batch if none of them overlapped another engine's fetch, against the 2.4 ms before the cut. A request that waits for setup or for its engine's previous patch is granted as early as before.
     - ``tb/unit/memory`` steady rate of 2.68 and 2.70 pixels a cycle (Verilator, seed 7); the full-size rate runs and place and route were not run on the change
   * - Registered patch request and grant as ready
     - Interface description: ``microarchitecture.rst`` gives the request as a handshake per engine but not that ready is a flop, that it comes two cycles after the request at the earliest, or that an engine must hold its request until ready or an abort, which the induction above needs. The guide now states the rule (``microarchitecture.rst``, patch fetch).
     - ``microarchitecture.rst``, patch fetch, which now states the rule
   * - Registered patch request and grant as ready
     - A grant held off by ``aborting`` alone grants a request that the engine dropped at the abort in the cycle after it. The accept falls in a cycle of ``stop`` and is dropped, so no patch is lost and only the simulation check sees it. A grant held off by ``abort`` alone takes a request raised during the drain while the fetch unit drops it, so the engine waits for good.
     - ``tb/unit/memory/run.sh`` plants both (``grant_after_abort``, ``grant_in_drain``) and fails unless the testbench fails. Before the directed part the testbench passed with the first of them, on seeds 1 and 2
