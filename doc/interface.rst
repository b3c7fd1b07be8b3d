Interface
=========

This document gives everything that is seen at the ports and in the registers of the tracker, fully enough to write a testbench from. The function behind it is in ``specification.rst``, and the pin and bank plan in ``pins.rst``.

Ports
-----

Every pin, its bank, ``VCCIO`` and I/O standard are listed in ``pins.rst``, generated with the LPF. The 1.8 V banks use ``LVCMOS18`` and the 3.3 V banks ``LVCMOS33``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``osc_25m``
     - 1
     - in
     -
     - 25 MHz board oscillator, PLL reference
   * - ``reset_n``
     - 1
     - in
     - async
     - system reset, active low
   * - ``irq``
     - 1
     - out
     - ``clk_trk``
     - interrupt to the host, active high, level
   * - ``cam_a_pclk``, ``cam_b_pclk``
     - 1
     - in
     -
     - sensor pixel clocks, 25 to 80 MHz. Below about 23 MHz the clock monitor never counts the clock present, because it needs a change of the clock divided by 8 at least every 16 ``clk_trk`` cycles.
   * - ``cam_a_d``, ``cam_b_d``
     - 12
     - in
     - sensor pclk, rising edge
     - sensor pixel data
   * - ``cam_a_lv``, ``cam_b_lv``, ``cam_a_fv``, ``cam_b_fv``
     - 1
     - in
     - sensor pclk, rising edge
     - line valid and frame valid
   * - ``vid_a_clk``, ``vid_b_clk``
     - 1
     - out
     -
     - forwarded clock, the sensor clock inverted, so the host samples on its rising edge in the middle of the data
   * - ``vid_a_d``, ``vid_b_d``
     - 12
     - out
     - ``vid_*_clk``
     - forwarded pixels and embedded words
   * - ``vid_a_lv``, ``vid_b_lv``, ``vid_a_fv``, ``vid_b_fv``
     - 1
     - out
     - ``vid_*_clk``
     - forwarded line valid and frame valid
   * - ``qspi_sclk``
     - 1
     - in
     -
     - QSPI clock from the host, up to 50 MHz, mode 0
   * - ``qspi_cs_n``
     - 1
     - in
     - ``qspi_sclk``
     - QSPI chip select, active low
   * - ``qspi_io``
     - 4
     - inout
     - ``qspi_sclk``
     - QSPI data
   * - ``sram_a_clk``, ``sram_b_clk``
     - 1
     - out
     -
     - SRAM clock, 150 MHz, forwarded from ``clk_sram``
   * - ``sram_a_addr``, ``sram_b_addr``
     - 21
     - out
     - SRAM clock
     - word address
   * - ``sram_a_dq``, ``sram_b_dq``
     - 36
     - inout
     - SRAM clock
     - data
   * - ``sram_a_ce_n``, ``sram_b_ce_n``
     - 1
     - out
     - SRAM clock
     - chip enable, active low
   * - ``sram_a_we_n``, ``sram_b_we_n``
     - 1
     - out
     - SRAM clock
     - write enable, active low
   * - ``sram_a_oe_n``, ``sram_b_oe_n``
     - 1
     - out
     - async
     - output enable, active low

The board straps byte writes, ``CEN_N``, ``ADV/LD_N``, the extra chip enables, ``MODE`` and ``ZZ`` of each SRAM, because every write is a whole word and no burst is used.

Video port
----------

The forwarder repeats ``D``, ``LV`` and ``FV`` of its sensor exactly 6 sensor clock cycles late. After the active lines of every forwarded frame it appends that channel's embedded block, also after a frame with a frame error. When the delayed ``FV`` falls, the output ``FV`` stays high, and the first embedded line starts after 32 cycles with ``LV`` low, counted from the first cycle in which the delayed ``FV`` is low. Each embedded line has ``LV`` high for ``W`` cycles, and consecutive embedded lines are separated by 32 cycles with ``LV`` low. The output ``FV`` falls after 32 cycles with ``LV`` low that follow the last embedded line, so a block of ``L`` lines takes ``L x (W + 32) + 32`` cycles. ``D`` repeats the sensor during ``FV`` of a forwarded frame and is zero elsewhere, also between embedded lines.

The sensor must leave at least ``(L + 1) x (W + 32)`` sensor clock cycles of vertical blanking, where ``L`` is the number of block lines. At full size ``L`` is 4, and the 6,560 cycles fit in the 5 blanking lines of the sensor (an assumed sensor figure). If the next frame's ``FV`` rises during a block, the block is cut, the output ``FV`` is low for one cycle and the new frame is forwarded.

A frame whose ``FV`` is already high when the channel leaves reset is not forwarded. Near a release, whether a frame is forwarded depends on the time of the sensor clock edge that first samples its ``FV`` high. The table gives that time, measured from each release, up to which the frame is never forwarded and after which it always is. In between it may or may not be. ``T`` is the sensor clock period.

.. list-table::
   :header-rows: 1

   * - Measured from
     - Never forwarded up to
     - Always forwarded after
     - At 80 MHz
     - At 25 MHz
   * - ``RESET_N`` or ``LOCK`` rising
     - ``3 T``
     - ``5 T``
     - 37.5 to 62.5 ns
     - 120 to 200 ns
   * - first edge of a returning sensor clock
     - 1,044 ``clk_trk`` cycles + ``3 T``
     - 1,046 ``clk_trk`` cycles + ``8 T``
     - 11.64 to 11.72 us
     - 11.72 to 11.94 us

The sensor side leaves reset on the second sensor clock edge after its ``reset_sync`` input rises, or on the third when that release meets the first edge. Capture and the forwarder then need ``FV`` low on one edge and high on a later one, so a frame first sampled high on the third edge after the release is never taken, on the fourth it may be, and from the fifth on it always is. After a clock return the release waits for the clock monitor and the buffer manager. The clock divided by 8 first changes within ``3 T`` of the first edge and reaches ``clk_trk`` after two or three edges. The monitor lowers ``lost`` 1,025 cycles later, and the buffer manager lowers ``pclk_reset_request`` 18 cycles after that, as it leaves its hold-off. The release therefore comes 1,044 to 1,046 ``clk_trk`` cycles plus up to ``3 T`` after the first edge. The figures leave out the input buffer of ``RESET_N`` and the routed delay from each source to the synchronizer, a few nanoseconds, which can only move the end of each interval later. A sensor clock that starts for the first time after the system reset has no such interval, because its synchronizer releases on exactly its second edge, and every frame first sampled high on its fourth edge or later is forwarded.

The block sent after frame ``n+1`` holds the records of frame ``n``. It is a header line followed by ``ceil(8 * count / W)`` record lines, where ``count`` is the record count. Records are packed without gaps across the record lines, and the rest of the last line is zero. At full size, 384 records of 8 words take 3 lines, so the block is 4 lines.

Header line
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``0xA5C``, the sync word
   * - 1
     - camera: 0 for A, 1 for B
   * - 2
     - frame number ``n`` modulo 4096
   * - 3
     - flags: bit 0 resumed, bit 1 late, bit 2 frame error, bit 3 no batch, bits 11..4 zero
   * - 4
     - record count, 0 to 384
   * - 5
     - live count after the batch, 0 to 384
   * - 6
     - late counter modulo 4096
   * - 7 to ``W-1``
     - zero

Frame numbers count ``FV`` rising edges from 0 after the system reset. Frames lost to a clock outage are not counted. *No batch* is set when frame ``n`` got no batch: it was invalid, its tag had ``TRACK_ENABLE`` 0, or there is no frame ``n`` at all, as in the first block after power-up, a system reset or a clock return, which carries the number of the first forwarded frame minus one. Block 0 after power-up is the seeding batch of frame 0, so it has flags 0 and status 7 records. *Resumed* is set in the first block sent after a clock return, and that block has no records. A clock that was present before a system reset and is absent when it ends also gives a resumed block after its return. *Frame error* is set when frame ``n`` had a frame error. The late counter in word 6 already includes the block that carries it. Block lines are ``W`` words long, with ``W`` from the settings tag of the frame that the block follows.

Record
~~~~~~

A record is 96 bits, sent as 8 words with word ``k`` holding bits ``[12k+11:12k]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - slot, 0 to 383
   * - 11:9
     - status
   * - 12
     - seed flag: the slot took a new corner in this batch
   * - 28:13
     - previous position ``x``, Q11.5, level 0 of frame ``n-1``
   * - 43:29
     - previous position ``y``, Q10.5
   * - 59:44
     - new position ``x``, Q11.5, level 0 of frame ``n``
   * - 74:60
     - new position ``y``, Q10.5
   * - 78:75
     - iteration count of the forward level-0 track, 0 to 8
   * - 94:79
     - residual code of that track, exponent in bits 94:90 and mantissa in bits 89:79
   * - 95
     - zero

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Previous position
     - New position
     - Count and code
   * - 0
     - tracked
     - position in ``n-1``
     - position in ``n``
     - forward level 0
   * - 1
     - round trip error above ``RT_THRESH``
     - position in ``n-1``
     - seed or zero
     - forward level 0
   * - 2
     - minimum eigenvalue below ``MIN_EIG``
     - position in ``n-1``
     - seed or zero
     - forward level 0 or zero
   * - 3
     - window outside the image
     - position in ``n-1``
     - seed or zero
     - forward level 0 or zero
   * - 4
     - update left the fetched patch
     - position in ``n-1``
     - seed or zero
     - forward level 0 or zero
   * - 5
     - singular system
     - position in ``n-1``
     - seed or zero
     - forward level 0 or zero
   * - 6
     - timed out at the cutoff
     - position in ``n-1``
     - seed or zero
     - zero
   * - 7
     - slot was free before the batch
     - zero
     - seed
     - zero

A failed slot that took a seed carries the seed's position as its new position and the seed flag. A failed slot without a seed has a new position of zero. A status 7 record always has the seed flag.

The count and code describe level 0 of the point's forward track, and the specification gives their arithmetic. A record with status 2 to 5 carries them when the forward track finished level 0 with status 0 and the point then failed in its backward track or on its position, and carries zeros when the forward track failed in a level. A timed-out record always carries zeros, even when its forward track had finished. A seed never changes the count and code of a failed slot.

QSPI
----

The front end is a slave in SPI mode 0. Every phase uses all four ``IO`` lines, most significant nibble first. The tracker samples ``IO`` on the rising edge of ``SCLK``. It drives read data from the rising edge of the last dummy clock and changes it after each later rising edge, so the host samples each nibble on the next rising edge. This launch leaves the host a full clock period, because the clock insertion and output delays of the device take most of a half period at 50 MHz.

.. list-table::
   :header-rows: 1

   * - Phase
     - Write
     - Read
   * - Opcode
     - ``0x02``, 2 clocks
     - ``0x0B``, 2 clocks
   * - Address
     - 16 bits, 4 clocks
     - 16 bits, 4 clocks
   * - Dummy
     - none
     - 8 clocks, ``IO`` not driven
   * - Data
     - 32 bits, 8 clocks
     - 32 bits, 8 clocks, driven by the tracker

A write takes effect when its last data nibble has been clocked in, and not at all when ``CS_N`` rises earlier. The eight dummy clocks cover the round trip to ``clk_trk`` at 50 MHz. A read answered during a system reset, or not answered before the data phase, returns ``0xFFFF_FFFF``, the not-ready response, and no register reads as that value. A write during a system reset is dropped. Other opcodes are ignored until ``CS_N`` rises. One access is made per ``CS_N`` low period. ``CS_N`` high clears the bit counter and shift registers asynchronously, over a routed net that nextpnr does not time. ``CS_N`` must therefore stay high for at least 20 ns between transfers and fall at least 5 ns before the first rising edge of ``SCLK``, so that the clear and its release reach every flop (assumed figures).

Register map
------------

Registers are 32 bits wide at word addresses. Undefined bits read as zero and undefined addresses read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x7A1C_0002``
     - identification and record format
   * - ``0x0001``
     - ``STATUS``
     - RO
     - 1
     - bit 0 PLL locked, bit 1 camera A clock present, bit 2 camera B clock present. Bits 1 and 2 read 0 after a system reset until the clock has run for 1,024 ``clk_trk`` cycles.
   * - ``0x0002``
     - ``COMMIT``
     - WO
     - 
     - any write copies all staging registers into the committed set, reads as zero
   * - ``0x0003``
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 block A sent, bit 1 block B sent, bit 2 late A, bit 3 late B, bit 4 clock loss A, bit 5 clock loss B, bit 6 frame error A, bit 7 frame error B
   * - ``0x0004``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits; ``irq`` is high while any enabled status bit is set
   * - ``0x0005``
     - ``SCRATCH``
     - RW
     - 0
     - bits 31:0, no function

``ID`` tells you the record format. Release 1.0 reads ``0x7A1C_0001`` and sends records whose bits 95:75 are zero (record format 1). This release reads ``0x7A1C_0002`` and sends the iteration count and residual code in bits 94:75 (record format 2).

Each camera has its own block at ``0x0100`` (A) and ``0x0200`` (B). Offsets ``0x00`` to ``0x08`` are staging registers and take effect through ``COMMIT`` and the frame's settings tag.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``WIDTH``
     - RW
     - 1280
     - bits 10:0, a multiple of 4 from 64 to 1280
   * - ``0x01``
     - ``HEIGHT``
     - RW
     - 800
     - bits 9:0, a multiple of 4 from 64 to 800
   * - ``0x02``
     - ``ROI``
     - RW
     - 0
     - bits 6:0 ``HPT``, 14:8 ``HPB``, 22:16 ``WPL``, 30:24 ``WPR``, in percent
   * - ``0x03``
     - ``HARRIS_THRESH``
     - RW
     - 4096
     - bits 31:0, unsigned
   * - ``0x04``
     - ``HUBER_K``
     - RW
     - 1024
     - bits 15:0, in 1/16 grey level
   * - ``0x05``
     - ``MIN_EIG``
     - RW
     - 64
     - bits 15:0, eigenvalue threshold in units of 256
   * - ``0x06``
     - ``TRACK``
     - RW
     - ``0x0020_0208``
     - bits 3:0 ``ITER_MAX`` (0 to 8), bits 11:8 ``STOP_EPS`` (Q.5), bits 23:16 ``RT_THRESH`` (Q.5)
   * - ``0x07``
     - ``CUTOFF``
     - RW
     - 790
     - bits 9:0, line of the next frame at which the batch is cut
   * - ``0x08``
     - ``CONTROL``
     - RW
     - 1
     - bit 0 ``TRACK_ENABLE``
   * - ``0x10``
     - ``FRAME_COUNT``
     - RO
     - 0
     - bits 15:0, frames captured
   * - ``0x11``
     - ``LATE_COUNT``
     - RO
     - 0
     - bits 15:0, late blocks of cut batches and dropped frames, sticky. A block is counted when its cut batch ends, or at the next ``FV`` falling edge when its batch has not ended or never started, also when a clock loss then keeps its block from being sent.
   * - ``0x12``
     - ``ERROR_COUNT``
     - RO
     - 0
     - bits 15:0, frames with a frame error
   * - ``0x13``
     - ``LOSS_COUNT``
     - RO
     - 0
     - bits 15:0, clock losses, including a clock absent when a system reset ends (see ``specification.rst``)
   * - ``0x14``
     - ``LIVE_COUNT``
     - RO
     - 0
     - bits 8:0, live slots after the last batch

Reading a staging register returns the staged value, not the committed one. A ``COMMIT`` whose last ``SCLK`` rising edge is less than 8 ``clk_trk`` cycles plus 3 sensor clock cycles before or after the sensor clock edge that first samples ``FV`` high can land in either frame, never half in each.

SRAM bus
--------

Each bank is a pipelined no-bus-latency synchronous SRAM, so reads and writes follow each other on consecutive cycles without idle cycles. All inputs are sampled at the rising edge of the SRAM clock. A read and a write both use the data bus at the second rising edge after the command, as in any pipelined NoBL part. A cycle with ``CE_N`` low and ``WE_N`` high is a read of ``A``, and the SRAM drives its data on ``DQ`` from ``tCO`` after the first rising edge after the command until ``tDOH`` after the second. A cycle with ``CE_N`` and ``WE_N`` low is a write of ``A``, and its data is sampled on ``DQ`` at the second rising edge after the command. A write that follows a read on the next cycle therefore drives ``DQ`` only after the read data has been held past its edge. ``OE_N`` low lets the SRAM drive ``DQ``. The tracker drives ``DQ`` only for the write data cycles, and the timing budget is in ``sram_timing.rst``.

Every SRAM input is launched from a register in the I/O cell of its pin on ``clk_sram``, and read data is captured in the I/O cell of each ``DQ`` pin on the ``clk_sram`` edge three cycles after its command left the pins. The SRAM clock is forwarded inverted from a PLL output that leads ``clk_sram`` by 0.556 ns. The tracker never issues a read in the cycle right after a write, nor a write in the cycle right after a read. When the system reset or a loss of PLL lock resets the SRAM controller, ``CE_N``, ``WE_N`` and ``OE_N`` go high as the reset arrives, because the reset presets their I/O registers asynchronously. ``DQ`` is released at the next ``clk_sram`` edge, or when the clock returns if it has stopped, and no command is issued until the reset ends. A clock loss or a flush of a channel does not reset its controller, so commands already issued complete.

A command that the SRAM took before the preset reached ``CE_N`` completes in the SRAM, at its second edge, or after the clock returns if the PLL stopped it. A read then drives nothing, because ``OE_N`` is high. A write samples ``DQ`` at its data edge, and the tracker has usually released ``DQ`` by then, so the word written is undefined. This is allowed, because a reset makes every pyramid buffer invalid and the tracker reads no word after a reset before it has written it again. An SRAM write with released or unknown data is a fault in every other case, that is whenever no system reset started between its command edge and its data edge. The testbench's SRAM model follows this rule and leaves such a word unknown.

Reset allowance
~~~~~~~~~~~~~~~

The system reset reaches the pin registers through the ``reset_n & pll_locked`` gate, the ``clk_sram`` reset synchronizer and the channel's reset copy, all of which assert asynchronously. A command that is on the pins when ``RESET_N`` falls can therefore still be taken by the SRAM until the preset has reached ``CE_N``. The SRAM completes it like any other command. You can rely on no SRAM clock edge later than the allowance below, counted from the fall of ``RESET_N`` at its pin, taking a command.

.. _reset allowance:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - input buffer of ``RESET_N``, ``LVCMOS18``
     - 1.3
     - assumed
   * - routed nets and LUTs to the pin register preset
     - 10.8
     - budget, checked on every routed seed
   * - preset to Q of the synchronizer and copy flops
     - 1.0 x 2
     - assumed
   * - preset to pad, I/O register, ``LVCMOS33``
     - 4.2
     - assumed, as clock to pad in ``sram_timing.rst``
   * - SRAM ``tS`` and clock to control trace mismatch
     - 1.7
     - assumed, 1.5 and 0.2 in ``sram_timing.rst``
   * - allowance
     - 20.0
     - sum, three ``clk_sram`` periods

nextpnr reports the routed nets and LUTs of this path in its SDF file but no flop preset or pad delay, so those terms are assumed figures. ``flow/signoff/reset_delay.py`` traces the routed path from ``RESET_N`` to the preset of each of the six pin registers and fails when one is missing, longer than the budget or carried by a synchronous reset (see ``signoff.rst``). It reads the table above, so the budget and the allowance are kept only here. The budget was set from the routes of release 1.1, before this path was routed (``runs/reset-delay.md``).

The testbench models no pad or routing delay, so its control pins go high in the same time step as ``RESET_N`` falls. It fails any command seen at an SRAM clock edge after the fall while ``RESET_N`` is low.

SRAM layout
-----------

Each camera has its own 2M x 36 bank. It holds three pyramid buffers at word addresses ``0x000000``, ``0x080000`` and ``0x100000``. Within a buffer, level 0 starts at offset 0 with a row pitch of 427 words, level 1 at offset 341,600 with a pitch of 214 words and level 2 at offset 427,200 with a pitch of 107 words. Row ``y`` of level ``L`` starts at ``base + offset_L + y * pitch_L``, whatever the frame width. A buffer uses 448,600 words. Addresses ``0x180000`` and up are never used.

Frame ``k`` after the system reset is written into buffer ``k mod 3``. Frames lost to a clock outage do not advance the rotation. Frame ``n``'s batch reads buffers ``(n-1) mod 3`` and ``n mod 3``, and frame ``n+1`` writes the third. The cutoff ends the batch before frame ``n+2`` writes over ``(n-1) mod 3``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - SRAM bank of one channel
     - pyramid writes and patch reads of four engines
     - Writes go first once the write FIFO holds 64 words or more. Otherwise patch reads are served round robin between engines, a whole patch row at a time. The order of patch reads is free and changes no result.
   * - Solver of one channel
     - solve requests of four engines
     - Round robin. The order is free and changes no result.
   * - Point table
     - the two camera contexts
     - Each camera has its own slots, scheduler state and record path. Neither waits on the other.
   * - Record buffer halves
     - batch writing block ``n``, forwarder reading block ``n-1``
     - Block ``n`` goes into half ``n mod 2``. The forwarder reads a half only after the batch marked it complete, and a batch writes a half only after the forwarder finished the block that used it before.
   * - Staging register
     - host write and ``COMMIT``
     - The bus takes one access at a time, so they are ordered as the host sent them.
   * - Committed set
     - ``COMMIT`` and a channel's ``FV`` rising edge
     - The tag takes the committed set as it stands at the handshake. A ``COMMIT`` whose last ``SCLK`` rising edge is less than 8 ``clk_trk`` cycles plus 3 sensor clock cycles before or after the sensor clock edge that first samples ``FV`` high can land in either frame, never half in each.
