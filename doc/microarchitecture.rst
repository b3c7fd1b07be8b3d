Microarchitecture
=================

The RTL is plain Verilog 2005 with a few vendor primitives confined to ``rtl/top``. Each camera channel is one instance of ``channel``, and ``talus_top`` holds the two channels, the clock generator, the reset logic, the clock monitors, the QSPI front end and the register block.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - File
     - Clock
     - Function
   * - ``talus_top``
     - ``rtl/top/talus_top.v``
     - all
     - pins, I/O cells, PLL, two channels, host side
   * - ``clock_gen``
     - ``rtl/top/clock_gen.v``
     - ``osc_25m``
     - EHXPLLL: ``clk_sram``, ``clk_sram_lead``, ``clk_trk``
   * - ``reset_ctrl``
     - ``rtl/top/reset_ctrl.v``
     - all
     - per-domain reset synchronizers, abort sequencing on clock loss
   * - ``clock_monitor``
     - ``rtl/top/clock_monitor.v``
     - ``clk_trk``
     - loss and return of each sensor clock
   * - ``qspi_slave``
     - ``rtl/host/qspi_slave.v``
     - ``qspi_sclk``, ``clk_trk``
     - QSPI protocol and the handshake to ``clk_trk``
   * - ``reg_block``
     - ``rtl/host/reg_block.v``
     - ``clk_trk``
     - register map, staging and committed sets, counters, ``irq``
   * - ``channel``
     - ``rtl/channel.v``
     - all
     - one camera channel
   * - ``capture``
     - ``rtl/video/capture.v``
     - pclk
     - input registers, geometry check, pixel stream, line and frame events
   * - ``pyramid_builder``
     - ``rtl/video/pyramid_builder.v``
     - pclk
     - levels 1 and 2, packing, SRAM write addresses
   * - ``corner_detector``
     - ``rtl/video/corner_detector.v``
     - pclk
     - Harris response, non-maximum suppression, region of interest, best two per cell
   * - ``forwarder``
     - ``rtl/video/forwarder.v``
     - pclk
     - delayed video, embedded block, record buffer read side
   * - ``sram_ctrl``
     - ``rtl/memory/sram_ctrl.v``
     - ``clk_sram``
     - arbiter, fabric stages, SRAM pin registers and read capture in the I/O cells
   * - ``patch_fetch``
     - ``rtl/memory/patch_fetch.v``
     - ``clk_trk``
     - patch requests of four engines to SRAM rows, reflect-101 unpacking
   * - ``buffer_manager``
     - ``rtl/memory/buffer_manager.v``
     - ``clk_trk``
     - pyramid buffers and record blocks, batch start, cutoff, abort
   * - ``track_engine``
     - ``rtl/track/track_engine.v``
     - ``clk_trk``
     - two contexts, patch buffers, prologue and iteration passes
   * - ``solver``
     - ``rtl/track/solver.v``
     - ``clk_trk``
     - normalization, eigenvalue test, 2x2 solve
   * - ``point_table``
     - ``rtl/track/point_table.v``
     - ``clk_trk``
     - slots, scheduler, round trip, replacement, record writer

Common cells in ``rtl/common`` are ``sync_bit`` (two-flop synchronizer), ``reset_sync`` (asynchronous assertion, synchronous release), ``pulse_sync`` (toggle and edge detect), ``async_fifo`` (Gray-coded pointers) and ``ram_2c`` (dual-clock simple dual-port RAM with a registered read). Every clock crossing in the design goes through one of them, and ``doc/clocking.rst`` lists each crossing.

Channel data path
-----------------

Capture drives one pixel stream inside the channel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pix_valid``
     - 1
     - an active pixel
   * - ``pix_data``
     - 12
     - pixel value
   * - ``pix_x``, ``pix_y``
     - 11, 10
     - position in the frame
   * - ``frame_start``
     - 1
     - pulse at the ``FV`` rising edge
   * - ``line_start``
     - 1
     - pulse at each ``LV`` rising edge inside ``FV``, with ``pix_y`` of that line
   * - ``frame_end``
     - 1
     - pulse at the ``FV`` falling edge
   * - ``frame_error``
     - 1
     - valid with ``frame_end``

The pyramid builder writes ``{addr[20:0], data[35:0]}`` into the channel's write FIFO (``async_fifo``, 512 entries, pclk to ``clk_sram``). After the last word of a frame it writes a marker entry with ``addr[20:19] = 2'b11`` (an address never used) and ``data[0]`` set for a frame error, which the SRAM controller does not write but reports as ``frame_written`` to the buffer manager. The buffer index comes from the buffer manager over a handshake at ``frame_start``.

Capture sends ``pix_valid`` only for ``x < W`` and ``y < H``, and ``line_start`` only for lines below ``H``. A frame whose ``FV`` is already high when the sensor-side reset ends is not captured or forwarded.

The corner detector writes the candidate table, a ``ram_2c`` of 2 x 1,024 cells x 2 entries of 11 bits (bit 10 ``valid``, bits 9:5 ``x`` and bits 4:0 ``y`` inside the cell). Every entry of every cell of the frame is written each frame, invalid ones with ``valid`` clear, so entries of an older frame are never read. Frame ``k`` uses half ``k mod 2``. Cell ``c``'s best candidate is at address ``{half, c, 0}`` and its second at ``{half, c, 1}``. Cells are written in raster order as each row of cells completes, and ``cand_done`` pulses once after the last cell of a frame and after ``frame_end``. A frame whose last row of cells never completes (a short frame or a reset) gets no ``cand_done``, and the buffer manager does not wait for one on a frame with an error.

Patch fetch
-----------

An engine context asks for a patch with one request and receives its pixels as writes into its own patch buffer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``req_valid``, ``req_ready``
     - 1, 1
     - handshake per engine
   * - ``req_kind``
     - 1
     - 0 for the 18x18 previous patch, 1 for the 24x24 next patch
   * - ``req_ctx``
     - 1
     - context
   * - ``req_buffer``, ``req_level``
     - 2, 2
     - pyramid buffer and level
   * - ``req_x``, ``req_y``
     - 12, 11
     - top-left pixel of the patch in level coordinates, signed
   * - ``pw_valid``
     - 1
     - one patch pixel, no backpressure
   * - ``pw_ctx``, ``pw_kind``
     - 1, 1
     - destination
   * - ``pw_addr``
     - 10
     - ``row * size + column``, with ``column`` a multiple of 3
   * - ``pw_data``
     - 36
     - three patch pixels of one row, already mirrored, leftmost in bits 11:0
   * - ``pw_done``
     - 1
     - pulse after the last pixel of a patch

The fetch unit serves one patch per engine at a time. ``req_ready`` is a flop of the fetch unit, driven from requests that it registered a cycle earlier, so no path between the fetch unit and an engine has logic on both sides. Ready comes two cycles after a request at the earliest. An engine must hold ``req_valid`` and its fields until ready or ``abort``, and must not take a request that is ready in an abort cycle. Both sides drop such a request, and the fetch unit grants nothing until its abort drain has ended.

``pw_done`` pulses one cycle after the last write of a patch, when ``pw_ctx`` and ``pw_kind`` may already belong to another engine's patch, so an engine keeps the tag of its own last write.

The fetch unit reads the rows ``mirror(y)`` with the words that hold the mirrored columns, crosses them through the SRAM request and response FIFOs and unpacks the pixels three at a time. A request is ``{addr[20:0], words[3:0], tag[7:0]}`` for 1 to 10 consecutive words, and a response is ``{tag[7:0], last, data[35:0]}``. Four engines need about 1.8 patch pixels per ``clk_trk`` cycle at the worst case, so one pixel per cycle would not keep up. Rows may arrive in any order. On ``abort`` it finishes the SRAM reads already issued and discards their data.

Each engine keeps a registered copy of the batch settings that it reads (``set_width``, ``set_height``, ``set_huber_k``, ``set_iter_max``, ``set_stop_eps``), one cycle behind the buffer manager's registers. The settings change only at a batch start, while every engine is idle, and a simulation check in ``track_engine`` stops the run when a copy differs from the settings while its engine works or is offered a task. The point table drives ``engine_abort`` from five identical flops, one for each engine and one for the fetch unit, so that each copy can be placed beside the logic that it stops. The point table unit testbench fails when the copies differ in any cycle. The fetch unit's ``idle`` output is registered, because it runs across the channel to the point table. It is low in the two cycles after an ``abort`` and follows the fetch one cycle late after that. The point table reads it from the third cycle after its ``engine_abort``, so a cut or an abort ends one cycle after the fetch has drained. ``tb/top/abort_wait_check.v`` holds this in every top-level case of the RTL: whenever the point table leaves its abort or cutoff state, the engines and the fetch unit were idle in the cycle in which it decided (``testplan.rst``).

Engines, solver and point table
-------------------------------

The point table hands a track to an engine context and takes its result back.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``task_valid``, ``task_ready``
     - 1, 1
     - per engine
   * - ``task_dir``
     - 1
     - 0 forward, 1 backward
   * - ``task_slot``
     - 9
     - slot
   * - ``task_x``, ``task_y``
     - 16, 15
     - start position, level 0, Q.5
   * - ``task_prev_buf``, ``task_next_buf``
     - 2, 2
     - pyramid buffers of the previous and next image
   * - ``res_valid``, ``res_ready``
     - 1, 1
     - per engine
   * - ``res_slot``, ``res_dir``
     - 9, 1
     - echo of the task
   * - ``res_status``
     - 3
     - 0 passed, else the record status code
   * - ``res_x``, ``res_y``
     - 17, 16
     - ``p + v`` after level 0, signed Q.5
   * - ``res_iter``, ``res_code``
     - 4, 16
     - iteration count and residual code of level 0, zero when level 0 did not run

Each engine also sums ``psi*r`` over the window on a sixth registered multiplier, beside the five sums and with the same split accumulator, so no pass gets longer. One coder on the sums register codes the residual sum of each iteration pass before the solver can take the pass, and each context keeps the 16-bit code of its last iteration pass. A context clears its code and pass count when a level starts, so the result register takes the code without waiting. The point table keeps each slot's count and code in a 512 x 20 table of its own, written only by a forward result that passed and read beside the result word when the record is written, with zeros forced for status 6 and 7.

Every multiplier of the engines, the solvers and the point tables is a ``track_mult`` (``rtl/track/track_mult.v``). Synthesis maps it to ``track_mult_block``, one ``MULT18X18D`` with registered inputs and output on one clock, and simulation uses the equivalent registers. The operand registers load on ``operand_enable`` and clear synchronously on ``operand_reset``, and the product register loads the signed 18x18 product of the registered operands on ``product_enable``, one cycle each. The registers have no start value.

Engines send the five sums of every pass to the solver of their channel and get back a status and the update.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sv_valid``, ``sv_ready``
     - 1, 1
     - per engine, round robin in the solver
   * - ``sv_ctx``, ``sv_prologue``
     - 1, 1
     - context, and 1 for the eigenvalue test of a prologue
   * - ``sv_gxx``, ``sv_gxy``, ``sv_gyy``, ``sv_bx``, ``sv_by``
     - 41 each
     - signed sums
   * - ``sr_valid``
     - 1
     - per engine
   * - ``sr_ctx``
     - 1
     - context
   * - ``sr_status``
     - 2
     - 0 ok, 1 low eigenvalue, 2 singular
   * - ``sr_dx``, ``sr_dy``
     - 12, 12
     - update, signed Q.5

The settings of the running batch (``W``, ``H``, ``HUBER_K``, ``MIN_EIG``, ``ITER_MAX``, ``STOP_EPS``, ``RT_THRESH``) are held stable by the buffer manager from batch start to batch end, so engines, solver and fetch read them as plain inputs.

A prologue pass takes 270 cycles, because each window row needs three extra columns for the gradients, and an iteration pass 225 cycles, each with 4 setup cycles. ``abort`` drops both contexts at once, and a context takes no new task until every answer it still waits for has arrived. ``task_ready`` and ``sv_ready`` stay low during reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``batch_start``, ``batch_mode``
     - buffer manager
     - start a batch: 0 drop (free every slot, no records), 1 seed (free every slot without records, then replacement), 2 track
   * - ``batch_cut``
     - buffer manager
     - cutoff: abandon the engines' work, time out the unfinished points, then replacement and records
   * - ``batch_abort``
     - buffer manager
     - clock loss: free every slot, no records and no ``batch_done``
   * - ``batch_done``, ``done_count``, ``done_live``, ``done_late``
     - point table
     - the block is written; ``busy`` falls in the same cycle

The point table hands one pending task at a time to the lowest-numbered engine whose ``task_ready`` is high, and takes results lowest engine first. A result counts only if its handshake comes before ``engine_abort``.

The point table writes records into the forwarder's record buffer, a ``ram_2c`` of 2 x 384 x 96 bits (``clk_trk`` to pclk), at ``{half, index}``, and hands the header fields to the buffer manager with ``batch_done``.

Buffer manager
--------------

The buffer manager runs in ``clk_trk`` and owns the state of the three pyramid buffers and the two record halves of its channel. Its events are ``frame_start``, ``frame_end`` with the error flag, the cutoff line and the forwarder's block start and end from the pclk side, ``frame_written`` from the SRAM side, ``batch_done`` from the point table, and ``loss`` and ``return`` from the clock monitor. It gives the writer its buffer, starts a batch with its buffers, tag and record half, sends ``cutoff`` and ``abort`` to the point table, engines and fetch, and hands each finished block to the forwarder. It publishes a block descriptor only after the forwarder has taken the previous one (``block_start``), and the forwarder takes it one cycle before the header line, 37 sensor clocks after ``FV`` falls, which leaves time to publish the empty late block of a batch that this ``FV`` fall cut. The protocol and its Murphi model are in ``buffer_protocol.rst``.
