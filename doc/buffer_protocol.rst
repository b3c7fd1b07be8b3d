Buffer protocol
===============

Each channel has one buffer manager in ``clk_trk`` (``rtl/memory/buffer_manager.v``). It owns the three pyramid buffers in the channel's SRAM bank, the two halves of the candidate table and the two halves of the record buffer. The writer, the point table and the forwarder never decide ownership themselves. They report events, and the manager answers with a buffer index, a batch or a block descriptor. The ordering rules below were model-checked in ``formal/murphi/buffers.m`` before the RTL was written, and every rule that the model showed to be necessary has a testbench case in ``tb/unit/buffers``.

Ownership
---------

In normal operation frame ``k`` is written into pyramid buffer ``k mod 3`` and candidate half ``k mod 2``, and its batch writes record half ``k mod 2``. The table gives each store, its owner and the interval of the claim. An interval that ends at an event of frame ``n+1`` or ``n+2`` is what makes the rotation safe.

.. list-table::
   :header-rows: 1

   * - Store
     - Written
     - Read
   * - Pyramid buffer ``n mod 3``
     - by frame ``n``, from its ``FV`` rising edge to its ``frame_written``
     - by batch ``n`` (as next image) and batch ``n+1`` (as previous image), from batch start to the cut or ``batch_done``
   * - Candidate half ``n mod 2``
     - by frame ``n``, from its ``FV`` rising edge to ``cand_done``
     - by batch ``n``, from batch start to ``batch_done``
   * - Record half ``n mod 2``
     - by batch ``n``, from batch start to ``batch_done``
     - by the forwarder after frame ``n+1``, from ``block_start`` to ``block_end`` when the block has records

Frame ``n+2`` writes the pyramid buffer and the candidate half that batch ``n`` reads. The cut at ``FV`` falling of frame ``n+1`` at the latest ends the pyramid reads. A batch that is still replacing points when frame ``n+2`` rises is aborted there, because the corner detector is about to overwrite its candidates.

Batch start
-----------

Frame ``n`` waits for its batch from its ``FV`` falling edge. The batch starts when the previous batch has ended, ``frame_written`` of frame ``n`` has arrived and, for a batch that reads candidates, ``cand_done`` has arrived and the forwarder is not reading record half ``n mod 2``. The mode is chosen at that moment from frame ``n``'s settings tag.

.. list-table::
   :header-rows: 1

   * - ``batch_mode``
     - Condition
   * - 0, drop
     - frame ``n`` has a frame error at capture or at the write side, or ``TRACK_ENABLE`` is 0 in its tag
   * - 2, track
     - frame ``n-1`` got a batch, was valid, is the frame just before ``n`` and has the same ``WIDTH`` and ``HEIGHT``
   * - 1, seed
     - every other case

A batch that is aborted, or a frame that is dropped before its batch starts, leaves no valid previous frame, so the next batch seeds. After a batch with ``TRACK_ENABLE`` 0 the table is empty, and the next batch tracks no point and only seeds, which gives the same records as mode 1.

A batch is cut by a one-cycle ``batch_cut`` when frame ``n+1`` starts line ``CUTOFF`` of frame ``n``'s tag or when frame ``n+1`` ends first. When the cut point has already passed at batch start, the cut follows within a few cycles, so a batch that starts late still times out its points, seeds and writes its records.

Block descriptors
-----------------

The block sent after frame ``m`` carries frame number ``m-1``. Its descriptor is published by loading ``blk_*`` and flipping ``blk_toggle`` in the same cycle. The forwarder synchronizes the toggle over two flops, so the fields have settled before it sees the change. A new descriptor is published only after ``block_start`` of the previous one, and a finished batch whose block cannot be published yet is held until then.

.. list-table::
   :header-rows: 1

   * - Case
     - Published
     - Flags
     - Count
   * - After the system reset
     - in the first cycle
     - no batch, frame ``0xFFF``
     - 0
   * - Batch ``m-1`` done
     - at ``batch_done``, or at the next ``block_start``
     - late if the table reported ``done_late`` in mode 1 or 2, no batch in mode 0, frame error
     - from the table
   * - Batch ``m-1`` not done when frame ``m`` ends
     - at ``FV`` falling of frame ``m``
     - late in mode 1 or 2, no batch in mode 0, frame error
     - 0
   * - Frame ``m-1`` dropped before its batch started
     - at ``FV`` falling of frame ``m``
     - no batch, late when its tag had ``TRACK_ENABLE`` and no error was known, frame error
     - 0
   * - First block after a clock return
     - while the sensor side is in reset
     - resumed and no batch, frame number of the last frame started before the loss
     - 0

A late block counts once in ``LATE_COUNT`` and raises ``event_late`` when it is published, and its header carries the counter after that count. A batch that finishes after its block went out empty keeps its points, updates ``LIVE_COUNT`` and publishes nothing. The live count of an empty late block is the ``LIVE_COUNT`` of the last finished batch.

The forwarder's register that remembers the last toggle must reset to 0. After a system reset and after a clock return the manager leaves ``blk_toggle`` at 1, so the forwarder sees the first descriptor as new when it leaves reset.

Clock loss and return
---------------------

When ``clock_lost`` rises, the manager counts the loss, raises ``event_loss`` and steps through the abort. The clock monitor keeps ``clock_lost`` low after the system reset until the clock has been quiet for 64 cycles, and raises it then only for a clock that has been present since configuration. A sensor that starts after power-up is therefore not counted as a loss, while a clock that is still stopped when a system reset ends is.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Leaves when
   * - Table
     - ``batch_abort`` for one cycle if a batch runs
     - ``table_busy`` is low, checked from the third cycle after the pulse
   * - Flush
     - ``sram_flush`` high, the pending frame, the frame in capture, owed markers, the previous frame and any held descriptor are dropped, ``LIVE_COUNT`` is 0
     - 4 cycles
   * - Reset
     - ``pclk_reset_request`` high, resumed descriptor loaded
     - at least 16 cycles and ``clock_lost`` low
   * - Hold-off
     - both requests still high
     - 16 cycles, then both requests are released as the manager runs again

Every event from the pclk and SRAM sides is ignored from the loss until the end of the hold-off. The sensor side and the read side of the write FIFO are held in reset until that moment, so no event from a side that has left reset is ignored, and the first ``FV`` rising edge after the release is taken as a frame start. A pulse synchronizer whose source is reset gives one spurious event. The source toggle clears asynchronously, so that event reaches ``clk_trk`` a few cycles after the request, inside the Reset step, and the hold-off adds 16 cycles of margin. Frame numbers go on from the last frame started, so a frame cut by the loss keeps its number and its buffer, and the first frame after the return takes the next number and the next buffer. That frame seeds, its block (sent after the frame that follows) holds the seeds, and the resumed block goes out after it.

Events
------

Events are handled one per cycle in this order: frame start, line start, frame end, candidates done, frame written, block start, block end, batch done. A frame start is therefore taken in the cycle it arrives, which keeps the tag handshake inside the 16 sensor cycles before the first ``LV``. Frame end and frame written are delayed by two cycles, so the error levels that cross through their own ``sync_bit`` have settled when they are sampled. ``batch_done`` is handled in the cycle after its pulse, from the latched ``done_count``, ``done_live`` and ``done_late``. A frame start inside a frame, a frame end or line start outside one, and a marker with no frame to take it are ignored.

``frame_written`` is matched to frames in write FIFO order. A frame dropped before its marker arrived leaves an owed marker, and the next marker is discarded rather than taken for the following frame.

Timing that the protocol relies on
----------------------------------

The model and the RTL assume these orders, which hold because a frame is at least 64 lines long and the return takes 1,024 ``clk_trk`` cycles:

* ``cand_done`` of frame ``n`` arrives after its ``FV`` falls and before frame ``n+1`` ends, and exactly once for every frame.
* The forwarder gives ``block_start`` and ``block_end`` once after every forwarded frame, also when the block is cut by the next ``FV``, and both arrive before the next frame ends. ``block_start`` marks the moment it latched the descriptor, at least 16 sensor cycles after ``FV`` falls.
* The marker of frame ``n`` reaches ``clk_trk`` no earlier than two cycles before its frame end, and the SRAM side holds ``frame_written_error`` until the next marker.
* The point table lowers ``table_busy`` within the return time after ``batch_abort``, ignores ``batch_abort`` while idle, and raises ``table_busy`` in the cycle after ``batch_start``.
* Frame ``n``'s batch reads no pyramid word once it is cut. SRAM reads already issued return before frame ``n+2`` writes its first word.

Model
-----

The model holds one channel: the manager as written in the RTL, and as its environment the sensor side, the write FIFO with up to two markers, the corner detector, the point table, the forwarder and the clock monitor. Every store carries a ghost label of the frame it holds and whether it is being written, so the checks do not depend on the manager's own view. The table lists the checks.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - invariants: a pyramid buffer or candidate half being written is never read by a batch, a record half being read is never written
   * - Data
     - at batch start, frame ``n`` (and frame ``n-1`` in mode 2) is completely written, without error, of the same geometry and not overwritten, and its candidates are complete. The forwarder reads only a complete record half of the block's own frame.
   * - Order
     - the block after frame ``m`` carries ``m-1``, every published descriptor was latched by the forwarder before the next one, and descriptors are queued in frame order
   * - Deadlock
     - the default stuttering deadlock check, and the liveness property that from every state the manager can return to running with no batch
   * - Unexpected messages
     - every event that a manager state does not expect is an error

A clock loss can be injected in every state. The sensor side and the read side of the write FIFO leave reset as the manager returns to running, and from then on the sensor can start a frame whatever the manager's state. Every sensor event checks that the manager is running. A reset of the pulse sources can deliver one spurious event of any kind at any time until the hold-off ends, which is later than the RTL allows, and planted fault 3 relies on that. A marker popped just before the flush can arrive at any time until the Reset step ends, at least 20 cycles after the flush request, while the SRAM controller's marker delay and the crossing take about 9 cycles. Covers confirm that each special path (tracking batch, late start, dropped frame, owed marker, abort two frames on, held descriptor, loss during capture, batch and block, spurious event in the hold-off, marker in flight at the flush) is reached.

To keep each run under five minutes the model leaves out the system reset, the counters and the header flags other than resumed, the line-by-line capture (only the cutoff line is an event), the SRAM data path and the second channel. Geometry changes are checked for safety but not for liveness, because the full model has 38.2 million states and its liveness proof runs past five minutes. Frame numbers are kept modulo 6, which preserves the buffer and half rotation.

The model found no error in the protocol as it is described here. Its first version did not finish (see the run record) and was cut down by dropping the header flags and the host commit from the state, by choosing the settings of each frame at its ``FV`` rising edge, and by forgetting the geometry mark of a buffer once its batch has started. The planted faults below each remove one rule of the protocol, and the counterexample of each shows why that rule is needed.

Run the models with ``make -C formal/murphi model``. The run fails when ``rumur`` or ``cc`` is missing, when a run times out or crashes, when the model finds an error, and when a planted fault does not give its counterexample. ``PLANTED_FAULT`` in the model selects the fault.

.. list-table::
   :header-rows: 1

   * - ``PLANTED_FAULT``
     - Fault
     - Counterexample
     - Testbench case
   * - 1
     - no abort at the frame start two frames on
     - the corner detector starts on a candidate half held by a batch
     - batch two frames on
   * - 2
     - no owed marker for a dropped frame
     - the late marker is taken for the next frame, whose own marker then finds no frame
     - late marker
   * - 3
     - events taken during the hold-off
     - a spurious cutoff line outside a frame
     - loss in capture (spurious events during the reset and the hold-off)
   * - 4
     - ``pclk_reset_request`` and ``sram_flush`` released as the hold-off starts
     - the sensor starts a frame during the hold-off, and the manager ignores its frame start
     - loss in capture (both requests held through the hold-off)
   * - 5
     - a finished block published before the forwarder latched the previous one
     - a descriptor is replaced before it was sent
     - queued descriptor

The run record is ``runs/murphi-buffers.md``.

Decisions
---------

These points were not fixed by the specification or the interface document.

* A frame whose batch has not started when the next frame ends is dropped. Its block goes out empty with the no-batch flag, and with the late flag when it would have been tracked, and that late block counts in ``LATE_COUNT``. Starting the batch later would read a buffer that the frame after next overwrites.
* A batch still running when the frame after next rises is aborted, its points are dropped and ``LIVE_COUNT`` becomes 0.
* An empty late block is counted as late even though no records were sent, because the specification's error table gives it the late flag.
* ``ERROR_COUNT`` counts a frame once, at ``FV`` falling for a capture error or at ``frame_written`` for a write-side error. A write-side error of a frame that was already dropped is not counted.
* ``FRAME_COUNT`` counts every accepted frame start, including a frame cut by a clock loss. ``event_block_sent`` is raised at ``block_end``.
* The resumed block carries the frame number of the last frame started before the loss, so frame numbers stay consecutive across the outage.
* At ``FV`` falling the manager publishes the due descriptor even if the forwarder missed the previous ``block_start``, because an old descriptor would otherwise be sent again.
