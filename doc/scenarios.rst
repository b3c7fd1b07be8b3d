Scenarios
=========

A scenario describes one top-level test: the two sensors, the scenes they see, and the host accesses and faults applied while they run. You write it as ``tests/cases/NAME/scenario.txt``, and ``talus_model vectors`` turns it into the vector folder described in ``verification.rst``. The model simulates the timeline of each sensor in picoseconds, so it knows which frame of each camera a commit, a reset or a clock stop lands in, and it writes the expected traffic of both video ports from that.

To build the vectors of every case, run ``make -C model vectors``. Each case goes into ``build/vectors/NAME/``. For one case you can run the model directly::

    build/model/talus_model vectors --case tests/cases/basic --out build/vectors/basic [--timeouts FILE] [--outcomes FILE]

File format
-----------

The file is plain text with one statement a line. A ``#`` starts a comment, and blank lines are ignored. Numbers are decimal, or hexadecimal with a ``0x`` prefix. The sensor statements come first.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``geometry W H``
     - active image of both sensors, multiples of 4 within 64..1280 by 64..800
   * - ``blanking HBLANK VBLANK FVLV``
     - horizontal blanking in sensor clocks (at least 16), vertical blanking in lines, and sensor clocks from ``FV`` rising to the first ``LV`` (at least 16)
   * - ``camera C period PS start PS frames N [clock_start PS]``
     - clock period and time of the first ``FV`` rising edge of sensor ``C`` (0 or 1), the number of frame slots it holds, and for a clock that starts late, the time of its first rising edge
   * - ``scene C key value ...``
     - the picture of sensor ``C`` (see below)
   * - ``late C N``
     - camera ``C`` must have ``N`` late blocks once the timed-out slots are known (``--timeouts``), or the model fails

Both sensors share the geometry and blanking, and each has its own clock and start. A camera without a ``scene`` statement gets the default scene with seed ``1 + C``.

.. list-table::
   :header-rows: 1

   * - Scene key
     - Default
     - Meaning
   * - ``seed``
     - 1
     - seed of the texture, the motion and the noise
   * - ``shake``
     - 0.8
     - standard deviation of the per-frame translation step, in pixels
   * - ``rotation``
     - 0.05
     - standard deviation of the per-frame rotation step, in degrees
   * - ``drift_x``, ``drift_y``
     - 0
     - steady motion in pixels per frame
   * - ``noise``
     - 6
     - sensor noise, standard deviation in grey levels
   * - ``sky``
     - 12
     - flat bright band at the top, in percent of the rows
   * - ``body``
     - 15
     - flat band of the vehicle body, in percent of the columns
   * - ``side``
     - ``right``
     - side of the body band, ``left`` or ``right``
   * - ``gain_frame``
     - -1
     - first frame seen with the exposure ``gain``, -1 for none
   * - ``gain``
     - 1
     - factor applied to every pixel, bands and block included, before the noise is added
   * - ``block_frame``
     - -1
     - first frame that shows the block, -1 for none
   * - ``block_x``, ``block_y``
     - 0
     - top-left pixel of the block in image coordinates, which can lie outside the image
   * - ``block_size``
     - 16
     - side of the square block in pixels
   * - ``block_level``
     - 4000
     - grey level of the block

The block is fixed in the image and does not move with the scene, so it occludes whatever passes behind it. An exposure step (``gain_frame``) and a block that appears give large residuals where the scene itself still tracks.

Events follow, each placed at a line of a frame of one sensor: ``KIND CAM FRAME LINE args``. ``FRAME`` is the sensor's own frame index, the same index as in ``cam0.hex`` and ``cam1.hex``. ``LINE`` is -1 for the ``FV`` rising edge, 0 to ``H-1`` for the start of an active line, and ``H`` to ``H+VBLANK-1`` for the start of a blanking line. An event with ``FRAME`` -1 runs before the first frame, and its ``CAM`` and ``LINE`` are ignored (write -1).

.. list-table::
   :header-rows: 1

   * - Event
     - Arguments
     - ``op``
     - Effect
   * - ``write``
     - register, data
     - 0
     - QSPI register write
   * - ``commit``
     -
     - 0
     - write to ``COMMIT``
   * - ``read``
     - register
     - 5
     - QSPI read, compared with the value the model predicts
   * - ``stop``
     - outage in ns, next frame, optional return phase in ns
     - 1
     - the sensor clock stops, and the sensor sends the next frame when it returns
   * - ``short``
     - lines
     - 2
     - ``FV`` of this frame falls after that many lines
   * - ``length``
     - pixels
     - 3
     - line ``LINE`` of this frame has that many pixels
   * - ``reset``
     - duration in ns
     - 4
     - ``RESET_N`` is held low
   * - ``unlock``
     - duration in ns, at least 1,000
     - 7
     - the 25 MHz reference stops, so the PLL loses its lock and stops its outputs

A register is given by its address or its name: ``ID``, ``STATUS``, ``COMMIT``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``SCRATCH``, or a camera register such as ``A.WIDTH``, ``B.CUTOFF`` or ``A.LOSS_COUNT``. The model predicts reads of every register. Status, interrupt, counter and live count registers are predicted as described under *Status registers* below.

A lock loss is a system reset that lasts from the event until the PLL has locked again. The testbench's PLL model drops its lock when a reference edge is 1.5 periods late, starts its outputs on the second reference edge after the reference returns and locks 5 us later, so the model ends the reset 5,060 ns after the reference returns. The guards of a reset apply to both ends of that interval.

After a reset every register is back at its reset value, so a scenario with a reset must write the geometry again and commit. Frames captured before that commit fail the geometry check and are frame errors. Note that the reset values of ``CUTOFF`` (790) and the geometry only suit full-size frames, so every short-frame scenario writes ``WIDTH``, ``HEIGHT`` and ``CUTOFF``.

Example
-------

``tests/cases/basic/scenario.txt`` runs two sensors of 128x96 pixels for six frames, with clock periods of 12.5 ns and 12.46 ns. It writes every staging register of both cameras before the first frame and commits. A batch of the largest possible size (24 points, two per cell) needs at most 864 us of ``clk_trk`` time, so 400 lines of vertical blanking and ``CUTOFF`` 92 leave 984 us and the cutoff is never reached::

    geometry 128 96
    blanking 32 400 20
    camera 0 period 12500 start 60000000 frames 6
    camera 1 period 12460 start 431000000 frames 6
    scene 0 seed 11 shake 0.8 rotation 0.05 noise 6 sky 12 body 15 side right
    write -1 -1 -1 A.WIDTH 128
    ...
    commit -1 -1 -1

Sensor timeline
---------------

The model and the testbench's sensor model must produce the same edges, so the timeline is defined here in sensor clock cycles of period ``P`` from the ``FV`` rising edge of a frame at time ``T``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Time
   * - ``LV`` rises for line ``y``
     - ``T + (FVLV + y (W + HBLANK)) P``
   * - ``LV`` falls
     - after the line's pixels, ``W`` cycles unless a ``length`` event changes it
   * - ``FV`` falls
     - ``FVLV`` cycles after ``LV`` of the last line falls
   * - next ``FV`` rises
     - ``T + (H + VBLANK)(W + HBLANK) P``

The first frame rises at the camera's ``start``. A short frame keeps the same frame period.

A clock without ``clock_start`` runs from time zero. With ``clock_start`` the clock stays low until that time, as for a sensor that is powered after the device leaves reset. The clock must start no earlier than the camera may start its first frame (see below), and the first frame must rise at least 2 us after the clock starts. The channel then forwards that first frame with a no-batch header and without the resumed flag, and counts no loss. The model rejects a system reset before the late clock is detected (11,378 ns after it starts, plus 2 us), because the flag that decides between a loss and a start would then depend on that timing. When the clock stops at a line of frame ``f``, the sensor sends nothing more of that frame, and frame ``b`` (the event's next frame) rises at the return phase after the clock returns, 40 us unless the ``stop`` event gives another. The frames in between are never sent. A negative phase means that frame ``b`` rose that long before the clock returned, so the sensor resumes inside it with ``FV`` high and sends the rest of it. The first clock edge after the outage then carries the first cycle of ``b`` at or after the return, and ``cam0.hex`` and ``cam1.hex`` are unchanged. The sensor stops after frame ``frames - 1``.

``cam0.hex`` and ``cam1.hex`` hold ``W x H`` pixels for every frame slot, sent or not, so pixel ``(f, y, x)`` is line ``(f H + y) W + x`` of the file. A short line sends the first pixels of its row, and a long line runs on into the next row of the same slot. A long last line is rejected.

Host accesses are applied in file order, one at a time. The model assumes that each access takes at most 1 us, so an access queued behind others at the same line is placed later by that much. Events before the first frame are placed at 1 us intervals from time zero. Each camera must start at least 30 us plus 1 us for every such event after time zero, which covers the power-up reset and the 20 us gap before the sensors start, so that the testbench never has to delay a sensor and the two keep their offset.

Release after a clock return
----------------------------

After a clock return the channel forwards the first frame whose rising ``FV`` edge capture sees after the sensor side has left its clock-loss reset. A frame that rises earlier is not forwarded, is not counted and gets no frame number, and the resumed header follows the next one. The release point is derived from the RTL:

.. list-table::
   :header-rows: 1

   * - Step
     - Time after the first clock edge of the return
   * - ``divider[2]`` of the clock monitor first toggles
     - 0 to 3 sensor cycles
   * - the toggle is synchronized, the run count reaches 1,024 and ``lost`` falls
     - 1,027 ``clk_trk`` cycles after the first ``clk_trk`` edge that samples the toggle
   * - the buffer manager leaves ``AB_RESET``, holds off for 16 cycles and lowers ``pclk_reset_request`` and ``sram_flush`` as it enters ``AB_RUN``
     - 1,044 ``clk_trk`` cycles after that edge, so 11,600 to 11,611 ns plus 0 to 3 sensor cycles
   * - ``reset_ctrl`` releases the sensor side
     - second sensor clock edge after the request falls
   * - capture and the forwarder sample ``FV`` low, arm, and take the next rising edge
     - a frame whose ``FV`` is launched on the third sensor clock edge after the request falls, or later

The sensor model launches ``FV`` on its first clock edge after the frame's rise time. With ``P`` the sensor clock period and ``C`` the ``clk_trk`` period (11.111 ns), a frame that rises less than ``1,044 C + P`` after the return is therefore never forwarded, and one that rises more than ``1,045 C + 6 P`` after it always is. The model widens that interval by 50 ns on each side, which covers the 2.8 ns of sensor output and input delay in the testbench and a sensor clock or ``clk_trk`` up to 0.4% off its nominal rate over the 11.6 us. The result is the release window, 11,562.5 to 11,736.1 ns after the return for a 12.5 ns sensor clock.

A frame that rises outside the window is handled as above, and the model allows only that outcome. A frame that rises inside it may be forwarded or not, and the model needs to know which (see *Outcomes* below). A forwarded frame takes the next frame number and buffer, carries the resumed header, and its seeds and tracking follow as for any later frame. A frame that is not forwarded leaves all of that to the next one. A clock stop inside a frame that rises in the window is rejected.

Guard windows
-------------

A result must never depend on the synchronizer guard, so the model rejects a scenario, with the line number and the edge it hit, when:

* a commit lies within 2 us of any ``FV`` edge of either camera,
* a clock stop lies within 2 us of an ``FV`` edge of its own camera, counting the nominal ``FV`` fall of the stopped frame,
* a reset or a lock loss begins or ends within 2 us of an ``FV`` edge of either camera, because the channels are released within 2 us after ``RESET_N`` rises or the lock returns,
* a host access lies within 2 us of a reset,
* an event lies on a line before the clock of its camera returned.

A window is closed at both ends, except that an ``FV`` edge exactly 2 us after ``RESET_N`` rises passes. This lets a case put the first frame after a reset exactly at the release bound.

An outage shorter than 5 us is rejected, because the loss must be detected. A block that would not fit in the vertical blanking before the next ``FV`` is also rejected. The model prints a warning when a worst-case batch (8 iterations on every level) might not finish before the cutoff. To test the cutoff, give the slots that timed out with ``--timeouts``.

Expected traffic
----------------

Every frame that the channel forwards appears in ``expectC.txt`` with its pixels exactly as the sensor sent them, also for a frame error, followed by its embedded block and the ``FV`` fall. The block that follows frame ``k`` carries the batch of frame ``k-1``.

.. list-table::
   :header-rows: 1

   * - Block after
     - Frame number
     - Flags
     - Records
   * - the first frame after power-up or reset
     - first frame number - 1, modulo 4096
     - no batch
     - none
   * - the first frame after a clock return
     - first frame number - 1, modulo 4096
     - resumed, no batch
     - none
   * - a frame whose previous frame had a frame error
     - previous frame
     - frame error, no batch
     - none
   * - a frame whose previous frame seeded
     - previous frame
     - none, or late
     - the seeds, status 7
   * - any other frame
     - previous frame
     - none, or late
     - tracked, failed and seeded slots

The lines of a block have the ``WIDTH`` of the frame they follow (its settings tag), and the late counter in the header already counts its own block. A batch with ``TRACK_ENABLE`` 0 frees every slot and gives a no-batch header without records.

Where a reset or clock stop cuts a port, the model writes every token that leaves the port at least 100 ns before the cut, then ``5000``. The next token is the ``1000`` of the next forwarded frame. After a reset, frame numbers start again from 0 and the late counter is 0, and after a clock return the frame numbers continue from the last frame that rose before the loss.

Status registers
----------------

Each change of a status register is placed in a window of time from the events of the scenario, and a read is predicted from the changes since the last system reset. The model rejects a read whose access meets a window, and a write of ``IRQ_STATUS`` that meets a window of a bit that it clears.

.. list-table::
   :header-rows: 1

   * - Change
     - Window
     - Registers
   * - frame start
     - from ``FV`` rising to 1 us later, for every frame that the channel forwards
     - ``FRAME_COUNT``
   * - frame error
     - from ``FV`` falling to 1 us later
     - ``ERROR_COUNT``, ``IRQ_STATUS`` bit 6 or 7
   * - block sent
     - from the first embedded line to 1 us after the output ``FV`` falls
     - ``IRQ_STATUS`` bit 0 or 1
   * - late block
     - from ``FV`` rising of the frame that the block follows to its first embedded line
     - ``LATE_COUNT``, ``IRQ_STATUS`` bit 2 or 3
   * - clock loss
     - from the clock stop to 2 us later
     - ``LOSS_COUNT``, ``IRQ_STATUS`` bit 4 or 5, ``STATUS`` bit 1 or 2 cleared, ``LIVE_COUNT`` cleared
   * - clock return, or a late clock start
     - from 1 us before to 2 us after the return detection, 11,378 ns after the clock returns or starts
     - ``STATUS`` bit 1 or 2 set
   * - batch end
     - from ``FV`` falling of the frame to the first embedded line after the next frame, or to the reset or clock stop that cuts the next frame
     - ``LIVE_COUNT``

``STATUS`` bit 0 is always 1, since a read while the PLL is not locked gets the not-ready answer. A clock with ``clock_start`` counts as absent until its start is detected. ``STATUS`` is not predicted before the first frame, where the model does not know the testbench's time, nor in the 13.4 us after a system reset. A block or a late flag of a frame that a reset or a clock stop cuts may or may not count, so a later read of that counter or bit is rejected until a reset, or a clear for an interrupt bit. Late blocks are known only in the second run of a case with ``two_run.txt``. The testbench also checks the ``irq`` pin after every read of ``IRQ_STATUS``.

``LIVE_COUNT`` takes the live count that the block of each batch carries, and 0 after a batch of a frame with a frame error. The model cannot place the end of a batch more closely than its window, and the windows of consecutive batches overlap. A read of ``LIVE_COUNT`` is therefore predicted only when every batch end whose window meets the read leaves the value that the read would see without it, for example while the live count stays the same from one batch to the next, during an outage, or after a reset before the first batch ends. A batch whose block went out before it was done (slot -1 in ``--timeouts``) leaves the register unknown until the next batch end.

Outcomes
--------

``--outcomes FILE`` reads ``cam frame forwarded`` lines, one for each frame that rises inside a release window, where ``frame`` is the sensor's own frame index and ``forwarded`` is 1 or 0. The model rejects a line for a frame outside every window or a frame given twice. Without an outcome for such a frame, the model writes ``6000`` into ``expectC.txt`` at its rise and nothing after it, writes no pyramid check from that frame on, and marks the frame with -1 in ``release.txt``. The testbench then records the outcomes in a first run, as for the timed-out slots (see ``testplan.rst``). Status and counter reads are predicted as if such a frame were not forwarded.

Timeouts
--------

``--timeouts FILE`` reads ``cam frame slot`` lines, where ``frame`` is the frame number of the block whose batch was cut (header word 2), as the testbench records it. Each listed slot that was live gets status 6 and is freed before replacement, and the block gets the late flag. Because frame numbers start again after a reset, an entry applies to every batch of that number, so a cutoff test should not also reset.

Engine vectors
--------------

``talus_model engine-vectors --count N --seed S --out DIR`` writes ``engine_in.txt`` and ``engine_out.txt`` in the format of ``verification.rst``. ``make -C model engine-vectors`` writes 2000 tracks with seed 1 into ``build/vectors/engine/``. The tracks come from scenes of 1280x800, 256x192, 128x96 and 64x64 pixels on every level, with a share of points near the image edges, flat patches (some without noise, so that ``MIN_EIG`` 0 gives a singular system), start displacements that leave the patch, windows wholly outside the image, ``STOP_EPS`` 0 so that ``ITER_MAX`` is reached, and random settings that include ``ITER_MAX`` 0.

A level whose window is wholly outside the image has no ``P`` line and reports ``passes`` 0. Otherwise ``passes`` counts the ``P`` lines, prologue included. The ``vx vy`` of the ``R`` line is the displacement after the last update, so it includes the update that left the patch, while a singular pass adds nothing and reports ``dx dy`` as 0.
