Test plan
=========

The tracker is verified at two levels. Unit tests check the bit-exact model against values worked by hand from ``specification.rst``, and the top-level testbench runs ``talus_top`` against the model's vectors with sensor, SRAM and host models written from ``interface.rst``. Every check named here has been seen to fail on a planted fault.

Running the tests
-----------------

You run the model unit tests with ``make -C tests/model``, which builds them in ``build/verify/model_tests`` and prints one line per group and ``N passed, N failed`` last. It exits non-zero on any failure.

You run one top-level case with ``tb/top/run_case.sh SIMULATOR CASE``, where ``SIMULATOR`` is ``icarus`` or ``verilator`` and ``CASE`` is a folder under ``tests/cases``. The script builds the model, writes the vectors to ``build/verify/vectors/CASE``, builds the simulation in ``build/verify/sim``, runs it and keeps the log in ``build/verify/logs``. It exits non-zero when a tool, a vector file or the pass line is missing, or when the simulation prints a failure. Extra arguments are passed to the simulation as plusargs.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+vectors=DIR``
     - vector folder, set by the script
   * - ``+record_timeouts=FILE``
     - embedded lines are decoded instead of compared, and every record with status 6 is written to ``FILE`` as ``cam frame slot``
   * - ``+record_outcomes=FILE``
     - the outcome of every frame in ``release.txt`` is written to ``FILE`` as ``cam frame forwarded``. Needed when ``release.txt`` holds an unknown outcome
   * - ``+time_limit_us=N``
     - simulated time limit, 200,000 us by default
   * - ``+reset_reads=A``, ``B`` or ``AB``
     - each system reset, by ``RESET_N`` or a lock loss, must find a read command on those SRAM banks in the microsecond before it starts
   * - ``+reset_writes=A``, ``B`` or ``AB``
     - the same for write commands
   * - ``+reset_align``
     - each ``RESET_N`` pulse waits for the next command on SRAM bank A and falls within 1 ns after its ``CE_N`` falls, before the SRAM clock edge that takes it, and the run fails when no command starts within 2 us
   * - ``+reset_after_a=read`` or ``write``, ``+reset_after_b``
     - each ``RESET_N`` pulse waits for the first SRAM clock edge at which the named banks take the named commands and falls 0.5 ns after it, past the SRAM hold time and 3.39 ns before the next ``clk_sram`` edge. The run fails when no such edge comes within 2 us
   * - ``+resume_frames=N``
     - bound on the time from a clock return to the resumed header, in frame periods of that sensor, 2 by default
   * - ``+qspi_cuts=1``
     - every host access is preceded by a transfer that ``CS_N`` cuts short and starts 2 ns after ``CS_N`` rose. Cut writes of ``SCRATCH`` (1 to 13 clocks, data ``0xC0DE_0000`` and up) alternate with cut reads of ``ID`` (1 to 21 clocks). The run fails when no access was cut

An aligned pulse still rises at its scheduled time, so it is shorter by the wait, and the first frame after it keeps the place that the model gives it.

A case that contains ``two_run.txt`` runs twice. The first run records the timed-out slots, the model then writes the vectors again with ``--timeouts``, and the second run compares every word. A case whose ``release.txt`` holds a frame of unknown outcome also runs twice. Its first run records whether each such frame was forwarded and compares each port only up to the first of them, the model then writes the vectors again with ``--outcomes``, and the second run compares every word and fails on a frame whose outcome differs. The script fails when a frame still has no outcome after the first run. A case that needs both records both in one first run. In the first run a read of ``STATUS``, ``IRQ_STATUS`` or a counter that differs from the model is printed and not compared, because the model does not know the late blocks or the outcomes yet. A case can also hold ``plusargs.txt``, whose plusargs the script adds to every run of the case.

Before the compared run the script passes the final vectors to ``tb/top/record_fields.py``. It decodes every record of ``expect0.txt`` and ``expect1.txt``, prints the statuses of each block with the iteration counts and residual exponents that they carry, and fails when a record breaks the record format: bit 95 set, fields on status 6 or 7, a code that is not normalized (exponent above 29, or a non-zero exponent without mantissa bit 10), or a non-zero code with a count of 0. A case that holds ``records.txt`` also states there what its scenario must produce, so that a change of the scene or the model cannot leave a case that no longer exercises its subject. ``CAM`` is ``A`` or ``B``, and ``BLOCK`` is the frame number of a block header or ``*`` for every block.

.. list-table::
   :header-rows: 1

   * - Line
     - Met when
   * - ``status CAM BLOCK STATUS N``
     - at least ``N`` records have that status
   * - ``carry CAM BLOCK STATUS N``
     - at least ``N`` records have that status and a non-zero iteration count
   * - ``bare CAM BLOCK STATUS N``
     - at least ``N`` records have that status and zero in bits 94:75
   * - ``zero CAM BLOCK``
     - the blocks hold records, and every one has zero in bits 94:75
   * - ``exponent CAM BLOCK E``
     - a record with a non-zero count has a residual exponent of at least ``E``

Testbench
---------

The testbench ``tb/top/tb_top.v`` holds ``talus_top``, two sensors, two SRAM banks, the QSPI host, the 25 MHz oscillator and one checker for each video port. The vendor primitives ``EHXPLLL`` and ``ODDRX1F`` are behavioural models in ``tb/models``. Verilator builds it with ``--x-initial-edge``, because the system reset is low from time zero and its assertion would otherwise be no event, so a sensor side whose clock is stopped at power-up would stay out of reset until its clock starts, unlike the device. The oscillator stops for an ``unlock`` event. No port shows the PLL lock, so the testbench follows it with a second ``EHXPLLL`` model on the same reference, and its reset checks apply while ``RESET_N`` is low or that lock is lost.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``sensor_model``
     - Own pixel clock from ``periodN_ps``, so the two sensors drift. ``FV`` rises at ``startN_ps`` (at least 20 us after the last host event before the first frame), line ``y`` starts ``fvlv + y * (width + hblank)`` clocks later, ``FV`` falls ``fvlv`` clocks after the last pixel, and frames are ``(height + vblank) * (width + hblank)`` clocks apart. Frame ``k`` is read from ``camN.hex`` at ``k * width * height``. It applies the events short frame, wrong line length and clock stop. After a stop the clock returns after the outage and frame ``b`` starts 40 us later. A clock with a nonzero ``clock_startN_ps`` stays low until that time.
   * - ``sram_model``
     - 2M x 36 pipelined NoBL bank. Read data of a command is driven from 2.33 ns to 5.7 ns after the second rising edge after it, counted at the FPGA pins, which folds in the assumed board and I/O delays of ``sram_timing.rst`` (a window from 18.4 to 21.8 ns after the ``clk_sram`` edge that loads the command into the pins, because the forwarded SRAM clock leads ``clk_sram`` by 0.556 ns). Write data is sampled at the second rising edge. The model drives ``DQ`` weakly with a value that changes at every edge, so a bus that no one drives reads as that value under Verilator too, where it would read as 0. It fails on an unknown command, an access at ``0x180000`` or above, write data that is unknown or not driven, and write data sampled while the bank drives ``DQ``. A write whose command came before a system reset and whose data edge came after it may find ``DQ`` released or unknown, as ``interface.rst`` allows. The model then prints the address and leaves the word unknown (changing junk under Verilator), so a later read of it before a new write returns junk.
   * - ``qspi_host``
     - 50 MHz, mode 0, four lines. Writes are opcode ``0x02``, address and 8 data nibbles. Reads are opcode ``0x0B``, address, 8 dummy clocks with ``IO`` released, and 8 data nibbles sampled just before each rising edge. ``CS_N`` rises half a period after the last falling edge and stays high for ``deselect`` (50 ns by default). ``write_cut`` and ``read_cut`` raise ``CS_N`` after a given number of clocks.
   * - ``EHXPLLL``
     - VCO is ``f(CLKI) * CLKFB_DIV * DIV / CLKI_DIV`` of the feedback output. Each output runs at its ``DIV`` times the VCO period with a delay of ``CPHASE + FPHASE / 8`` VCO periods, and ``LOCK`` rises 5 us after the outputs start. When a ``CLKI`` edge is 1.5 periods late, ``LOCK`` falls and the outputs stop after their current high phase. The outputs start again on the second ``CLKI`` edge after it returns, and ``LOCK`` rises 5 us later. A real PLL can keep its outputs running at a drifting frequency while it is out of lock. The model stops them, which is the case in which ``DQ`` and the address pins keep their last values (``interface.rst``).
   * - ``ODDRX1F``
     - ``D0`` and ``D1`` are registered on the rising edge of ``SCLK``, and ``Q`` shows ``D0`` while ``SCLK`` is high and ``D1`` while it is low.
   * - ``video_checker``
     - Turns the port into tokens at each rising edge of ``vid_*_clk`` and compares them with ``expectN.txt``. An ``LV`` rise counts as an active line when the sensor's ``FV`` of 6 cycles earlier is high, otherwise as an embedded line. It prints a line per frame with the decoded header.

The testbench fails on the first of these:

* a token that differs from ``expectN.txt`` (expected and got, frame, line and word are printed),
* an unknown or high-impedance ``FV`` or ``LV``, or an unknown ``D`` while ``LV`` is high outside a resynchronization,
* a port transfer after the last expected token,
* a checker that has not matched every token two frame periods after both sensors finished, or the time limit,
* a record with bit 95 set, or with status 6 or 7 and a non-zero bit in 94:75. The checker decodes this from the port in both runs of a two-run case, because the recording run does not compare records,
* forwarded active video that is not the sensor input exactly 6 sensor clock cycles late. This check starts at a frame that begins more than 20 us after the last system reset or clock return of its sensor,
* a QSPI read that differs from the value in ``events.txt``, or an ``irq`` pin that differs from ``IRQ_STATUS`` and ``IRQ_ENABLE`` after a read of ``IRQ_STATUS``,
* an SRAM command, or ``LV`` or ``FV`` high on a video port, while ``RESET_N`` is low or the lock is lost,
* an aligned reset whose SRAM edge does not come within 2 us, or a PLL that locks later than the end of the reset in ``events.txt``,
* a resumed header that comes later than two frame periods of its sensor after the clock returns,
* a pyramid word in SRAM that differs from ``pyramidN.txt`` when it is checked, or a pyramid check that the run ends before,
* a frame in ``release.txt`` that has no ``FV`` rising edge of its own, or whose outcome differs from the model's in a compared run,
* a reset without the SRAM traffic that the case asks for with ``+reset_reads`` or ``+reset_writes``,
* a host event whose sensor position is never reached,
* any of the four-state or SRAM checks.

Pyramid check
~~~~~~~~~~~~~

For every frame in ``pyramid0.txt`` and ``pyramid1.txt`` the testbench waits until the time that the model gives, the next ``FV`` rising edge of the sensor, and compares each word of the frame's three levels with the SRAM model's memory at its address. It prints one line per frame and the number of frames and words compared at the end, and the script fails a log without that line for each camera. A frame whose buffer holds the wrong frame, a word that is never written and a wrong word all fail. The model lists a frame only when it is complete and has no frame error and no reset or clock stop comes before its check, so a frame cut by a loss, and the frame in whose blanking a clock stops, are not checked. The check was seen to fail on one changed word of the file (``FAIL pyramid A: frame 0 (sensor frame 0) in buffer 0, level 0 row 69 word 31``), on a non-hexadecimal word, and on a check time after the end of the run.

Frames near a release
~~~~~~~~~~~~~~~~~~~~~

For every frame in ``release.txt`` the testbench waits for the sensor's ``FV`` rising edge of that frame, samples the video port's ``FV`` two cycles after the forwarding latency of 6 sensor clocks, and prints how long after the clock return the frame rose and whether it was forwarded. In a recording run it writes the outcome to the ``+record_outcomes`` file. In a compared run it fails when the outcome differs from the model's or is unknown. It was seen to fail with one outcome of ``release_sweep_2`` flipped (``FAIL tb: camera B frame 3 was forwarded, the model has it not forwarded``), with an unknown outcome and no ``+record_outcomes``, and with a listed frame that the sensor never sends. The script was seen to fail when the first run wrote no outcome for a frame.

Four-state check
~~~~~~~~~~~~~~~~

Under Icarus, from 7 us after ``RESET_N`` is released (after the PLL has locked), any unknown or high-impedance value on ``vid_*_lv``, ``vid_*_fv``, ``sram_*_ce_n``, ``sram_*_we_n``, ``sram_*_oe_n`` or ``irq`` fails the run at once. Under Verilator the check cannot see unknown values.

Directed tests
--------------

Directed tests hold ``talus_top`` with the PLL, SRAM and QSPI host models and check themselves, without the model's vectors. You run them with ``tb/directed/run.sh [icarus|verilator] [TEST ...]``, which builds each ``tb/directed/tb_TEST.v`` in ``build/directed/TEST``, prints the progress lines and exits non-zero on a failure or a missing pass line. CI runs ``qspi_reset`` under Verilator (under a minute). Under Icarus it takes about 2.5 minutes.

``qspi_reset`` keeps both sensor clocks running without frames and makes 695 checks in these groups.

.. list-table::
   :header-rows: 1

   * - Group
     - What it checks
     - Requirement
   * - before lock
     - A read 1 us after power-up, while the PLL is not locked, returns ``0xFFFF_FFFF``, and a write then is dropped
     - no port takes a transfer while the logic behind it is in reset
   * - during reset
     - Reads of ``ID``, ``SCRATCH``, ``A.WIDTH``, ``STATUS`` and ``A.FRAME_COUNT`` with ``RESET_N`` low return ``0xFFFF_FFFF``, writes are dropped, and ``irq`` is low
     - the not-ready answer during reset
   * - first edge
     - 24 resets, with the first ``SCLK`` rising edge of a write, then of a read, from 0 to 11.5 ns after ``RESET_N`` rises in steps of 0.5 ns, which covers every ``clk_trk`` phase. The write lands and reads back, and the reads return ``ID`` and ``B.CUTOFF``
     - an access in the first cycle after the reset ends. The specification gives no minimum time after ``RESET_N`` rises, so the first edge comes at once
   * - straddling
     - 62 accesses that start from 420 ns before to 13 ns after ``RESET_N`` rises. A write lands whole or not at all, a read returns the register or ``0xFFFF_FFFF``, both outcomes are seen, and an access that starts after the rise is served
     - the same
   * - reset inside a write
     - A 100 ns ``RESET_N`` pulse at each of the 14 clocks of a write leaves the register at its reset value or the written value, and clears ``SCRATCH``
     - each reset alone, in mid-traffic
   * - reset inside a read
     - A 100 ns ``RESET_N`` pulse at each of the 22 clocks of a read of ``A.WIDTH`` gives its value before or after the reset (640 or 1280) or ``0xFFFF_FFFF``, and the next read is answered
     - the same
   * - cut writes
     - A write cut by ``CS_N`` after 1 to 13 clocks changes nothing, and a write that follows after 2, 10, 30 or 70 ns of ``CS_N`` high lands
     - a transfer cut short changes no register
   * - cut reads
     - A read cut after 1 to 21 clocks, followed after 2 to 67 ns by a read of another register, returns that register and never the value of the cut read
     - the same

Model unit tests
----------------

.. list-table::
   :header-rows: 1

   * - Group
     - What it checks
     - Requirement
   * - mirror
     - Border E D C B left of A B C D E (optical-flow paper, section III.A), the example for ``n = 5`` and the clamp
     - reflected border without repeating the edge pixel
   * - rnd
     - Half up, also for negative values
     - every rounding fixed
   * - pyramid
     - One level-1 pixel at each corner and one inside of an 8x8 image, packing, row words and buffer addresses
     - Gaussian smoothing and decimation
   * - scharr
     - Kernels, the detector shift of negative values, mirrored patch pixels, the gradient at the edge and zero beyond it
     - Scharr with a constant border
   * - huber
     - Reciprocal table entries 0, 1, 64, 85, 128, 192 and 255, weights for small cases and the saturated case
     - Huber re-weighting
   * - sums
     - Bilinear weights, interpolation, one iteration step inside and outside ``K`` and the prologue sums
     - five window sums
   * - solver
     - A diagonal system, truncation toward zero, the shift to 18 bits, the clamp of ``bx`` and ``by``, quotient saturation, ``det = 0`` and ``det < 0``, the stop and left-patch rules
     - stop on a small update
   * - eigen
     - Both sides of each condition, with and without a shift
     - minimum eigenvalue test
   * - detector
     - The thesis example (720 rows, ``HPT = 70``, ``HPB = 10`` give ``ht = 504``, ``hb = 648``), the column band, the candidate border, NMS ties, best two per cell with ties
     - banded region of interest
   * - round trip
     - Threshold at and above, positions at the image limits, windows wholly outside
     - round-trip failure
   * - replacement
     - A cell with one survivor rejects a candidate within 3 pixels and takes one 4 rows away, two rounds in cell raster order, lowest free slot, a cell with two survivors, the stop when no slot is free
     - a failed point is replaced by a new corner
   * - records
     - Record words against the bit layout, header words modulo 4096, record lines of a block
     - embedded metadata

Top-level cases
---------------

Every case runs two drifting sensors of 128x96 with the reset settings unless it says otherwise, and the other channel is compared word for word throughout.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Requirement
   * - ``basic``
     - Six frames on both cameras, seeding, tracking and two register reads
     - forward each stream unchanged, records after the next frame
   * - ``clock_loss_frame``
     - Camera A stops at line 50 of frame 2 and resumes with frame 3
     - a lost clock does not disturb the other channel
   * - ``clock_loss_tracking``
     - Camera A stops at line 293 of frame 2, in the vertical blanking, while both channels track, so channel A's batch is aborted with tasks in its engines and fetch unit (its one abort is checked by ``abort_wait_check``)
     - the same, with the abort during tracking
   * - ``clock_loss_block``
     - Camera A stops at line 98, during the embedded lines after frame 2
     - the same, with the abort during the block
   * - ``clock_return``
     - Camera B returns, the resumed header follows its first complete frame and the late counter stays zero
     - resume within two frames with a flag
   * - ``clock_return_phase``
     - Camera A's clock returns 300 ns after its frame 3 rose, so frame 3 is not forwarded and frame 4 carries the resumed header 1,184 us after the return (limit 1,984 us). Later camera A's frame 6 rises 2 us before the modelled return detection, the latest phase that loses a frame, and the header follows frame 7 after 1,194 us. Camera B's frame 3 rises 2 us after the detection and carries the header
     - resume within two frames at the worst phase, the first frame after a sensor-side reset
   * - ``release_sweep_1``, ``release_sweep_2``, ``release_sweep_3``
     - 64x64 frames and 100 lines of blanking. Each camera loses its clock six times, 8 lines into the blanking of every third frame and for 5 us, and the next frame rises 25 ns later after each return than after the one before. Over the three cases each camera covers 11,380 to 11,805 ns after the return, across the release window of 11,562 to 11,736 ns. Two runs: the first records which frames in the window were forwarded, the second compares every word, pyramids included, with the model on that outcome. Both cameras forwarded the frames rising from 11,655 ns on, and a build without ``--x-initial-edge``, whose clocks stand at other phases, moved that to 11,680 ns on camera A and 11,630 ns on camera B (``runs/release-sweep.md``). Every forwarded frame after a return carries the resumed header, seeds and tracks, and the losses that follow it match the model
     - resume within two frames with a flag, no port takes a transfer while the logic behind it is in reset
   * - ``clock_late_start``
     - Camera B's clock stays low until 136 us, after the device has left reset, and its frame 0 rises 4 us later. ``STATUS`` shows camera B absent before and present after, ``B.LOSS_COUNT`` and ``IRQ_STATUS`` bit 5 stay 0, camera B's frame 0 is forwarded 6 clocks late with a no-batch header and no resumed flag, and camera A is compared word for word throughout
     - a sensor whose clock first starts after reset is not lost and starts at its next frame
   * - ``clock_late_reset``
     - Camera B's clock is absent from power-up. ``RESET_N`` is pulsed for 5 us at 652 us, while camera A writes its pyramid, and again from 792 us, and camera B's clock first starts at 795 us, while ``RESET_N`` is low. ``STATUS`` shows camera B absent after the first reset and present after the second, ``B.LOSS_COUNT`` and ``IRQ_STATUS`` bit 5 stay 0, and camera B's frames 0 to 3 are forwarded with no resumed flag, seeded and tracked (``records.txt``), while camera A restarts from frame 0 after each reset and tracks again
     - a sensor whose clock first starts after reset is not lost, across a system reset
   * - ``cutoff_early``
     - ``CUTOFF = 2`` for frames 3 and 4, then 92 again. Two runs. Both cameras time out points, and every timed-out record carries zero in bits 94:75, also where its forward track had finished before the cut
     - a late point list is a failure, so the batch is cut and flagged
   * - ``frame_before_cutoff``
     - Frame 3 is 20 lines long, so its ``FV`` falls before the cutoff line while the batch of frame 2 runs. Two runs, with the timed-out records checked as in ``cutoff_early``
     - the same, for a short next frame
   * - ``settings_after_cut``
     - Frame 2's tag sets ``STOP_EPS`` 0, so its batch runs eight passes on every level and is cut at line 92 of frame 3. Frame 3's tag changes ``HUBER_K``, ``MIN_EIG``, ``ITER_MAX``, ``STOP_EPS`` and ``RT_THRESH`` of both cameras, and its batch starts 10.3 us after the engines' abort, 5.4 us after the cut batch reports. Two runs, with 100 lines of blanking. ``+settings_after_cut=20`` fails the case unless each channel starts a batch with new settings within 20 us of a cut batch's abort, and checks that engine 0's settings copy holds them one cycle after the batch starts
     - a batch directly after a cut batch runs with its own frame's settings
   * - ``reset_qspi``
     - ``RESET_N`` after a write of ``SCRATCH`` with ``SCLK`` stopped, then ``SCRATCH`` reads 0, a new write lands and reads back. Each of its 57 host accesses follows a transfer that ``CS_N`` cuts short (``+qspi_cuts=1``, 29 cut writes and 28 cut reads), so the QSPI front end is reset alone 2 ns before every access. 25 of them, writes and reads of ``SCRATCH``, ``ID`` and camera registers, fall in camera A's frames 3 and 4 while both channels forward and track. Every read matches the model, and both channels are compared word for word
     - each reset alone, in mid-traffic, an access in the first cycle after it
   * - ``reset_mid_batch``
     - ``RESET_N`` for 5 us at line 3 of camera A's frame 3, 300 us into both channels' tracking batches and while camera A writes its pyramid (``+reset_reads=AB +reset_writes=A``). ``+reset_align`` moves the fall, by up to 2 us, to within 1 ns after a bank A command starts. The rise stays at its scheduled time, and camera B's frame 3 rises 2,002.5 ns after it and is forwarded. Four frames after the reset match the model, tracking included. 150 lines of blanking, ``ITER_MAX`` 1 and ``CUTOFF`` 92 keep every other batch ahead of its cutoff
     - each reset alone, in mid-traffic, the first frame after it
   * - ``reset_edge_write_a``
     - The scenario of ``reset_mid_batch`` with ``+reset_after_a=write +reset_after_b=read``. ``RESET_N`` falls 0.5 ns after the SRAM edge that takes a write on bank A and a read on bank B. The write's data edge finds ``DQ`` released, and the model leaves its word unknown. Four frames after the reset match the model
     - each reset in mid-traffic, after the SRAM takes a command
   * - ``reset_edge_read_a``
     - ``RESET_N`` for 5 us at line 3 of camera B's frame 3, while camera B writes its pyramid and camera A's batch of frame 2 reads, with ``+reset_after_a=read +reset_after_b=write``. It falls 0.5 ns after the SRAM edge that takes a read on bank A and a write on bank B. Both frames 3 rose before the reset and are not forwarded, and frames 4 to 7 match the model
     - the same, with the banks swapped
   * - ``pll_unlock_batch``
     - The 25 MHz reference stops for 10 us at line 3 of camera A's frame 3, while both batches read and camera A writes (``+reset_reads=AB +reset_writes=A``). The PLL drops its lock 80 ns later and stops ``clk_sram`` and ``clk_trk``, and locks again 5,060 ns after the reference returns. Camera B's frame 3 rises during the reset and is not forwarded. Both channels restart from frame 0 at their frames 4, which match the model with tracking, and ``STATUS`` reads 7 and both ``FRAME_COUNT`` registers 1 after it
     - the PLL not locked is a system reset, in mid-traffic
   * - ``reset_during_outage``
     - ``RESET_N`` while camera A's clock is stopped and during the header line of camera B's block. ``STATUS`` shows camera A absent after the reset and present after the return. The loss before the reset is cleared with the counters, camera A is lost again after the reset (``A.LOSS_COUNT`` 1, ``IRQ_STATUS`` bit 4), both channels restart from frame 0, and camera A's first block after the return carries the resumed flag
     - resume within two frames with a flag, each reset in mid-traffic
   * - ``status_registers``
     - ``STATUS``, ``IRQ_STATUS`` and the frame, late, error and loss counters of both cameras, read before the first frame and after blocks, a short frame, a late batch on camera B, a clock loss and return on camera A and a system reset, with bits cleared and masked so that ``irq`` is seen high and low. ``LIVE_COUNT`` reads 0 before the first frame, 16 on camera B while its live count holds, 0 on camera A during its outage and 0 on camera B after the reset. Two runs
     - status and counter registers
   * - ``settings_mid_frame``
     - Region and thresholds staged and committed in the middle of frame 2 apply from frame 3
     - register-set region, whole settings per frame
   * - ``rt_thresh_commit``
     - ``RT_THRESH`` 1 (camera A) and 8 (camera B) committed in the blanking after frame 2 and 32 committed again during frame 3, so only frame 3's tag holds the low values. One point of each camera fails its round trip in batch 3 (errors of 2/32 and 14.3/32 pixel) and takes a seed. A batch that took frame 2's tag or the committed set at its start would keep them
     - settings tag of the batch
   * - ``small_region``
     - A region with fewer candidates than free slots, checked through the live count
     - corners inside the region of interest
   * - ``edge_points``
     - Large drift and shake carry points near every edge
     - reflected patches and zero gradients at the border
   * - ``round_trip_replace``
     - ``RT_THRESH = 2`` from frame 2 fails some points of a cell while others survive, and the cell takes a new corner
     - a failed point is replaced by a new corner
   * - ``short_frame``
     - A short frame on each camera is flagged, tracks nothing and is followed by reseeding
     - frame errors
   * - ``line_length``
     - A short line on camera A and a long line on camera B
     - frame errors
   * - ``geometry_change``
     - ``WIDTH`` of A and ``HEIGHT`` of B changed for frames 2 and 3, then restored, so points are dropped and seeded again
     - register geometry
   * - ``residual_reseed``
     - Camera A has a round-trip threshold of 2/32 pixel, so points fail their round trip and reseed in every batch with the fields of their forward track. From frame 3 the top 60 rows of both cameras turn flat, and points that track into them fail backward: singular on camera A (no noise, ``MIN_EIG`` 0), low eigenvalue on camera B, and left patch on both. Camera B drifts, so a point ends outside the image after level 0. Each of these carries its forward fields, and a point whose forward track left its patch carries zeros. One iteration pass per level
     - final residual and iteration count of the forward level-0 track, kept on a later failure
   * - ``residual_exposure``
     - Frame 3 is 20% brighter on camera A and 20% darker on camera B, and an 8x8 block appears on a tracked point of each. Camera B has ``HUBER_K`` 0xFFFF, so every residual is an inlier. The batch of frame 3 carries exponents of at least 20 on camera A and 24 on camera B
     - the residual code over its upper exponents
   * - ``residual_iter_zero``
     - ``ITER_MAX`` 0 for frame 3 of each camera after batches with ``ITER_MAX`` 8, then 8 again. Every record of the batch of frame 3 carries zeros, tracked points included, and the next batch carries fields again
     - a level track with no iteration pass reports count 0 and residual 0
   * - ``track_disable``
     - ``TRACK_ENABLE`` cleared for frame 2 frees every slot, and frame 3 seeds again
     - register control

Planted faults of the reset, return and register checks
-------------------------------------------------------

Each of these checks was seen to fail with a temporary change to a copy of the tree, and passes on the design. Rows 7 to 9 of ``tests/faults/table.csv`` keep three planted faults in CI, checked by ``qspi_reset``, ``status_registers`` and ``reset_mid_batch``.

.. list-table::
   :header-rows: 1

   * - Change
     - Test
     - First failure
   * - read answered while ``rst_n`` is low (``qspi_slave``)
     - ``qspi_reset``
     - ``ID`` during reset returns ``7a1c0001``, and so does ``A.WIDTH`` with a reset inside its read
   * - every reset released 32 cycles late (``reset_sync``)
     - ``qspi_reset``
     - write on the first edge after reset is lost, reads return ``0xFFFF_FFFF``
   * - write taken one nibble early
     - ``qspi_reset``
     - ``SCRATCH`` changes after a write cut after 13 clocks
   * - bit counter not cleared by ``CS_N``
     - ``qspi_reset``
     - every access after the first one fails
   * - SRAM domain not reset by ``RESET_N``
     - ``reset_mid_batch``
     - SRAM A command while ``RESET_N`` is low
   * - SRAM control pin registers without the preset
     - ``reset_mid_batch``
     - SRAM A command while ``RESET_N`` is low, 2.2 ns after the fall
   * - sensor side of camera A not reset by ``RESET_N``
     - ``reset_mid_batch``
     - video A ``FV`` high while ``RESET_N`` is low
   * - every reset released 256 cycles late
     - ``reset_mid_batch``
     - camera B's frame 3, 2 us after the reset, is not forwarded
   * - forwarder starts a frame whose ``FV`` is already high
     - ``clock_return_phase``
     - camera A's partial frame 3 is forwarded
   * - ``pclk_reset_request`` and ``sram_flush`` released before the hold-off (``buffer_manager.v`` of 64838e5)
     - ``release_sweep_1``, ``release_sweep_2``, ``release_sweep_3``
     - the first run of each case forwards a frame that must be lost, because that RTL releases about 190 ns earlier: camera B's frame 3 at 11,530 ns after the return, camera A's frame 3 at 11,530 ns and camera B's frame 9 at 11,430 ns. With the window opened from 11,300 ns in a copy of the model, frames rising 11,430 to 11,555 ns after the return fail the pyramid check, because their successor is written into their buffer
   * - capture arms on a frame already running at its release (``sampled || !in_fv``)
     - ``clock_return_phase``
     - camera A resumes inside its frame 3, the buffer manager takes the false frame start, and the resumed header carries frame number ``FFF`` instead of ``001``
   * - none, with ``+resume_frames=1``
     - ``clock_return_phase``
     - no resumed header within one frame (992 us)
   * - none, with ``+reset_reads=A``
     - ``reset_qspi``
     - no SRAM read in the microsecond before ``RESET_N`` falls
   * - none, with ``+qspi_cuts=1`` on a scenario without host accesses
     - the scenario of ``reset_qspi`` with one line-length event in place of its host accesses
     - ``+qspi_cuts`` is set but no host access was cut
   * - batch takes ``RT_THRESH`` from the committed set at its start
     - ``rt_thresh_commit``
     - record of slot 13 in block 3 has status 0, not 1
   * - model takes ``RT_THRESH`` from frame ``n-1``'s tag
     - ``rt_thresh_commit``
     - the same record differs
   * - ``irq`` ignores ``IRQ_ENABLE``
     - ``status_registers``
     - ``irq`` high with ``IRQ_STATUS`` 02 and ``IRQ_ENABLE`` 01
   * - a write of ``IRQ_STATUS`` clears every bit
     - ``status_registers``
     - ``IRQ_STATUS`` reads 0, expected 2
   * - ``STATUS`` clock bits swapped
     - ``status_registers``
     - ``STATUS`` reads 3 during camera A's outage, expected 5
   * - loss counter does not count
     - ``status_registers``
     - ``A.LOSS_COUNT`` reads 0 after the loss
   * - live count kept through the clock-loss abort (``buffer_manager``)
     - ``status_registers``
     - ``A.LIVE_COUNT`` reads 15 during camera A's outage, expected 0
   * - a clock that was never present counts as seen (``clock_monitor``)
     - ``clock_late_start``
     - ``B.LOSS_COUNT`` reads 1 before camera B's clock starts, expected 0, and without the reads camera B's frame 0 is not forwarded

Abort and cutoff wait
---------------------

Every top-level case under Verilator or Icarus (``tb/top/run_case.sh``, which defines ``RTL_CHECKS``) carries ``tb/top/abort_wait_check.v`` on each channel. The fetch unit's idle flag is registered and lags the fetch unit by a cycle, so the point table reads it only from the third cycle after it raises ``engine_abort`` (``microarchitecture.rst``). The check holds the consequence of that rule: whenever the point table leaves its abort state for idle, or its cutoff state for the replacement pass, every engine (by its own ``idle``) and the fetch unit (by its own idle condition, the input of its registered flag) were idle in the cycle in which the point table decided. The case log gives the number of exits checked on each channel, and the runner fails a log without both lines. The cases that reach these exits are ``clock_loss_tracking``, ``clock_loss_block`` and ``reset_during_outage`` (one abort each on channel A), ``status_registers`` (one abort on channel B), and ``cutoff_early`` and ``frame_before_cutoff`` (cutoffs on both channels). The netlist simulations have no internal names and run without the check, and the coverage, rate and four-state runs of the sign-off build their own simulations without it.

``tb/top/abort_wait_selftest.sh`` (outside CI, about 12 minutes) shows the check failing on three changes to a copy of the point table (``runs/abort-wait-check.md``). Without the ``engines_idle`` term in the abort exit, ``clock_loss_tracking`` fails on the check, and without it in the cutoff exit, ``cutoff_early`` does. With a wait count of 0 after an abort, so that the point table reads the fetch unit's registered flag in the first cycle of its abort, before the flag has fallen, ``clock_loss_block`` fails on the check: its loss comes as channel A's batch of frame 2 starts (the batch starts at 2,238.7 us and the check fires at 2,241.0 us), and the point table leaves its abort state while the fetch unit still works.

Aborts placed by the engine's signals
-------------------------------------

``tb/unit/engine/run.sh`` runs the engine and solver testbench once for each of six kinds of cycle with ``+abort_event=KIND``, on 60 model tracks of seed 3 (``run.sh aborts`` runs these alone, in about a minute under Verilator). In every group of three or more tracks with equal settings, the testbench arms the abort once a random number of tracks has been issued, and places it in the next cycle in which any engine shows the event. It reads the event from the engine's own flops at the falling edge, so the abort is sampled at the end of exactly that cycle, whatever the timing of the fetch unit and the pass sequencer.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cycle
   * - ``zero_lo``, ``zero_hi``
     - the lower or upper halves of the five sums are cleared through their flop reset
   * - ``zero_lo_e``, ``zero_hi_e``
     - the same for the residual sum
   * - ``load``
     - a context is done and the result register is empty, so the result would load
   * - ``held``
     - a loaded result waits for the point table

After the abort every engine must be idle within 500 cycles, the group runs again from its first track, and the aborted engine takes the first task. Every pass and result of the group is compared with the model. A run fails when it places no abort or when an aborted engine takes no task again.

Pulse synchronizer events at the reset release
----------------------------------------------

``tb/unit/common/tb_pulse_release.v``, run by ``tb/unit/common/run.sh``, holds ``reset_ctrl``, the channel's ``reset_sync`` and ``reset_copies`` cells, the frame-start synchronizer from a sensor clock, the frame-written synchronizer from ``clk_sram`` and the buffer manager as the receiver. It releases ``RESET_N`` 480 times: at eight phases of ``clk_trk``, with the source toggles left at 0 and at 1 before the reset, and with each source pulsing on one of the first 30 edges of its clock after the rise. An assertion at every ``clk_trk`` edge fails a pulse that reaches the manager out of reset with no source event owed, which is how a cleared toggle or an event taken twice would show. After each release the run also fails when an event is delivered twice, when a source event after the manager's release is lost, or when the manager's frame count and settings tag do not follow the delivered frame start. The sweep must both deliver and drop a frame start, or it fails.

Residual fields
---------------

The record fields of the residual and iteration count are checked at three levels. The engine and solver testbench (``tb/unit/engine``) compares the residual sum ``E`` of every iteration pass, taken beside the five sums inside each engine because it has no port of its own, and the iteration count and residual code of every level track result with the ``P`` and ``R`` lines of the vectors. ``engine_ref.py`` computes the same values from the specification in Python, independently of the model. Its vectors include a dark texture seen 4,000 grey levels brighter with ``HUBER_K`` 0xFFFF, whose first pass gives a 40-bit sum with exponent 29. The point table testbench (``tb/unit/table``) gives every scripted engine result its own count and code, failed and backward results too, and ``table_check.py`` expects in bits 94:75 the fields of the forward result whenever the forward track finished level 0 and the status is 0 to 5, and zero otherwise. A scripted forward status 3 stands for a window outside the image, for which the engine reports zeros. The top-level cases compare every record bit with the model, and the cases of the table below state in ``records.txt`` which records they must produce.

Each residual check was seen to fail on a temporary change to a copy of the RTL, and passes on the design.

.. list-table::
   :header-rows: 1

   * - Change
     - Test
     - First failure
   * - timed-out records keep their fields (``record_open`` ignores status 6)
     - ``cutoff_early``, ``frame_before_cutoff``
     - first run, camera A's block of frame 1, slot 3 with status 6 carries fields, although the model does not know the timed-out slots yet
   * - the residual table is written on backward results too
     - ``residual_reseed``
     - camera A's block of frame 1, word 6 of slot 0, a tracked point that carries the code of its backward track
   * - the residual sum is not cleared when a level starts
     - ``residual_iter_zero``
     - camera A's block of frame 3 (``ITER_MAX`` 0), word 6 carries the code of an earlier track
   * - the code is ``E >> 11`` saturated to 16 bits instead of the floating-point code
     - ``residual_exposure``
     - camera A's block of frame 1, word 6 of slot 0, before the exposure step
   * - the table written on backward results, not cleared at batch start, or keeping the fields of timed-out records
     - point table unit test (``table_faults.py``)
     - a record with a differing field, or an unknown one for the table that is not cleared, because Icarus starts the table RAM unknown
   * - the residual sum not cleared at the first item of a pass, the sum or the count not cleared at level start, the code without normalization
     - engine and solver unit test (``run.sh faults``)
     - residual sum, or count and code, of the first track that meets the change

Rate runs
---------

Two full-length cases in ``tb/signoff/cases`` show the tracking rate at 1280x800 and 60 frames per second. Each simulates about 100 ms of both channels and takes about 16 minutes, so they run outside CI as part of ``make signoff``. Both cameras send four frames with 366 clocks of horizontal and 10 lines of vertical blanking (810 x 1646 clocks a frame), camera A at 12.5 ns and camera B at 12.46 ns, so the two clocks drift. Frame 0 seeds 384 points per camera, and the batches of frames 1 to 3 track them. The batch of frame 3 runs in the drain after the last frame and its block is not compared.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Settings
     - Iteration passes per level track in the model
   * - ``full_length``
     - ``make signoff-full-length``
     - every register at its reset value
     - 1.37 to 1.54
   * - ``worst_rate``
     - ``make signoff-worst-rate``
     - ``TRACK = 0x0020_0008`` on both cameras (``STOP_EPS`` 0)
     - 8 on every one of the 2,304 level tracks of each batch

``worst_rate`` turns the stop rule off with the register rather than the scene. A level ends after a pass when ``dx*dx + dy*dy < STOP_EPS*STOP_EPS``, and with ``STOP_EPS`` 0 no update satisfies that, so every level that does not fail runs ``ITER_MAX`` passes. The scene has the moderate shake of ``full_length``, so no level fails and every point runs all eight passes on every level in both directions. The model prints, for each batch it computes, the points, the level tracks, the level tracks that ran ``ITER_MAX`` passes and the iteration passes in all.

Both targets run ``flow/signoff/full_length.sh CASE [--worst-case]``, which you can also call directly. It builds the testbench under ``tb/signoff/tb_signoff.v``, runs the case with ``+rates`` through ``tb/top/run_case.sh`` and passes the logs to ``flow/signoff/rates.py``. For every batch the rate monitor prints the records, the live count, the time from ``batch_start`` to ``batch_done``, the start time, the patch reads and the pyramid writes during the batch, and the late and cut flags. The judge computes the cut time of each batch at the pins (line ``CUTOFF`` of the next frame, or its ``FV`` fall) from the sensor timeline and prints the batch time, its share of the window from batch start to cut, the margin left, its share of a 14.0 ms reference batch (``--budget-us``, an earlier estimate of the worst case kept for comparison between runs) and the SRAM load during the batch. The run fails when:

* the case fails, which includes any record with status 6, because the model expects none,
* a batch is late or cut, ends after its cut time or takes a frame period or more,
* a batch that the model computes never finishes in the simulation,
* a camera has fewer than three batches of 384 records and 384 live points,
* a frame period carries more than 105 M words/s,
* a log, the vector configuration or a model line is missing, or a monitor or model line cannot be parsed.

``--worst-case`` (given by ``make signoff-worst-rate``) adds two conditions. Every batch of the model must track 384 points with all 2,304 level tracks at 8 passes, and the SRAM load during every batch must stay within 105 M words/s. A batch whose points stop early is paced by the fetch and draws what the fetch path allows, so ``full_length`` reports its load during the batch without a bar. The share of the reference batch is reported and not judged, because the deadline is the cut.

Limits of the cases
-------------------

The vector format keeps one sensor geometry for the whole run, so ``geometry_change`` changes the registers away from the sensor and back. The frames in between carry the frame-error flag, and the seeding from the first frame of a new size is the seeding after the restored geometry.

The model rejects a host access within 2 us of a system reset and a commit within 2 us of an ``FV`` edge. Accesses during a system reset and on the first ``SCLK`` edge after ``RESET_N`` rises are covered by the directed test ``qspi_reset``, which has no sensor frames. A commit inside the guard window is not covered.

The model predicts ``STATUS``, ``IRQ_STATUS`` and the frame, late, error and loss counters only away from the events that change them, and ``LIVE_COUNT`` only where every batch end that can land around the read leaves the same value. A change of the live count that the model cannot place, such as the seeds of the first batch, is therefore not read. The model rejects a read of ``STATUS`` in the 13.4 us after a system reset, because the specification does not say whether a clock that runs through the reset counts as present at once (the RTL counts it absent for 11.4 us). No case runs long enough for a counter to wrap at 65,536.

A sensor clock that starts late is tested after power-up in ``clock_late_start`` and across a system reset in ``clock_late_reset``. The model takes a system reset that ends at least 2 us before a late clock could have been detected (its start plus 11.4 us), where the present-once flag is clear, or one that starts at least 2 us after that detection, where it is set. It rejects a reset in between, because the flag then depends on where the reset falls against the monitor's count. A late clock counts as present after a reset that starts once it runs, and as absent until its detection otherwise. When a reset is under way as the clock starts, the model widens the window of the detection to 11.4 us after the reset ends, because the reset may restart the monitor's count, and a read that meets the window is rejected.

The first frame after a system reset is tested 2 us after ``RESET_N`` rises, the release bound of the scenarios, and a frame that rises within 2 us of that point is rejected by the model and not tested. The first frame after a clock return is tested across the whole release window of ``scenarios.rst`` in steps of 25 ns by the ``release_sweep`` cases, which accept either outcome inside it. The window is derived from the RTL, so a change of the clock monitor, the hold-off, the sensor-side reset or the capture arming needs the derivation checked again, and a frame that then rises outside the window with the other outcome fails its case. A step of 25 ns is two periods of camera A's clock and almost two of camera B's, so every rise of a camera lands at nearly the same phase of its own clock, and the phase against ``clk_trk`` varies only with the return itself.

``reset_mid_batch`` relies on the batch lengths of the present RTL, 340 to 440 us with ``ITER_MAX`` 1. If a change makes the batches much shorter, the case fails with no SRAM read before the reset, and if much longer, with a late header, and its blanking must then be chosen again.

The ``release_sweep`` cases rely in the same way on batches of up to 6 points with ``ITER_MAX`` 2 ending within the 160 lines before the cutoff of the next frame. A much slower batch gives a late header.
