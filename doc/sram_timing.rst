SRAM timing
===========

Each channel drives its own 2M x 36 pipelined NoBL SRAM at 150 MHz from ``sram_ctrl``. The command, address, write data and output enable come straight from flops that the top level places in the I/O cells, and read data is captured in an I/O flop on ``clk_sram_rd``, a second PLL output at the same frequency with a fixed phase. The SRAM clock is ``clk_sram`` forwarded through an ``ODDRX1F`` with ``D0 = 0`` and ``D1 = 1``, so the SRAM sees its rising edge half a period after the FPGA launches a command. This centres every FPGA output on the SRAM clock.

Bus cycle
---------

The SRAM samples a command at a rising edge (E0). Write data is sampled at the second rising edge after it (E2). Read data leaves the SRAM ``tCO`` after E1 and is held until ``tOH`` after E2, so it occupies the same bus cycle as write data would. This is the usual timing of pipelined NoBL parts, and the testbench SRAM model follows it. Note that ``interface.rst`` places the read data one edge later (driven from E2 until after E3), which would put read and write data in different bus cycles and make consecutive read and write commands collide, so the controller and its model use the timing above.

The table gives the cycle of each event for a command whose registers load at ``clk_sram`` edge ``n``. ``φ`` is the phase of ``clk_sram_rd`` behind ``clk_sram``.

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - ``sram_addr``, ``sram_ce_n``, ``sram_we_n`` registers load
     - edge ``n``
   * - SRAM samples the command (E0)
     - edge ``n`` + T/2 + output delay
   * - ``sram_dq_out`` and ``sram_dq_oe`` registers load (write)
     - edge ``n + 2``
   * - SRAM samples write data (E2)
     - edge ``n + 2`` + T/2 + output delay
   * - ``dq_capture`` takes read data (``clk_sram_rd``)
     - edge ``n + 3`` + ``φ``
   * - ``dq_read`` takes the word (``clk_sram``)
     - edge ``n + 4``
   * - word enters the response queue
     - edge ``n + 5``

``READ_CYCLES`` (default 4) in ``sram_ctrl`` is the edge at which ``dq_read`` holds the word. It must change with ``φ`` only if ``φ`` moves past a whole period.

Reads and writes follow each other on consecutive cycles except in one case. A read never follows a write on the next cycle, because the centred write data is still driven until T/2 after E2 while the SRAM turns its outputs on ``tCLZ`` after that same edge for the read. The arbiter leaves that one cycle idle. A write may follow a read at once, since the SRAM releases the bus ``tCHZ`` after E2 of the read and the FPGA drives the write data from T/2 after E2 of the read plus its output delay.

Arbitration
-----------

The write FIFO is served first whenever it holds 64 words or more. Otherwise a read request is served when one is waiting and its words have room in the response queue, and writes fill every other cycle. A write never follows a read on the next cycle, because its data would be driven at the pins while the read data is still arriving for the capture flop. The arbiter sees the write FIFO level through registers, 5 ``clk_sram`` cycles after a write, so at most 2 more words arrive before it reacts, and 450 of the 514 places are still free at the watermark. A read request is taken only while 10 places are free in the 16-entry response queue that feeds the response FIFO, and no request is taken in the cycle after an accept, so read data can always be pushed. A frame marker takes no SRAM cycle. It raises ``frame_written`` four cycles after it leaves the FIFO, once the last write of the frame has reached the SRAM, and ``frame_written_error`` holds its ``data[0]`` until the next marker.

Timing budget
-------------

All times are in ns at T = 6.667 ns. Figures marked *assumed* are not reported by the tools and must be replaced by data sheet and board figures before the board is released. nextpnr models no pad or I/O buffer delay on the ECP5, so it cannot give the output or input delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM ``tCO`` max, ``tOH`` min
     - 3.5, 1.5
     - assumed (166 MHz grade, 3.3 V)
   * - SRAM ``tS``, ``tH`` (address, control, data)
     - 1.5, 0.5
     - assumed
   * - SRAM ``tCLZ`` min, ``tCHZ`` max
     - 1.3, 3.0
     - assumed
   * - board trace, each direction
     - 0.6 to 0.8
     - assumed
   * - clock to data trace mismatch in one bank
     - 0.2
     - assumed
   * - FPGA clock to pad, I/O register, ``LVCMOS33``
     - 3.0 to 4.2
     - assumed, same path for the forwarded clock
   * - skew between an output and the forwarded clock
     - ±0.5
     - assumed
   * - FPGA input setup, hold at the pad for the I/O flop
     - 0.5, 1.0
     - assumed
   * - I/O input flop clock to Q
     - 0.50
     - nextpnr
   * - routed ``dq_capture`` to ``dq_read``
     - 1.12 max
     - nextpnr, out of context (``runs/ooc-memory.md``)

Command and write data
~~~~~~~~~~~~~~~~~~~~~~

Both the signal and the SRAM clock leave the FPGA through the same kind of I/O register and output buffer, so only their skew and the trace mismatch count against the half period.

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - setup at the SRAM
     - 3.333 - 0.5 - 0.2 - 1.5
     - 1.13
   * - hold at the SRAM
     - 3.333 - 0.5 - 0.2 - 0.5
     - 2.13

Read data
~~~~~~~~~

Counted from the FPGA edge that loads the read command, the SRAM edge E1 is at 1.5T plus the clock output delay and trace. The read data window at the FPGA pads is:

* valid from 10.000 + 4.2 + 0.8 + 3.5 + 0.8 = 19.30
* held until 16.667 + 3.0 + 0.6 + 1.5 + 0.6 = 22.37

The capture edge is at 3T + ``φ`` = 20.00 + ``φ``. After the input setup of 0.5 and hold of 1.0, the setup margin is 0.20 + ``φ`` and the hold margin is 1.37 - ``φ``. Both are positive for ``φ`` from 0 to 1.37 ns.

Both PLL outputs reach the I/O cells through primary clock nets with the same insertion delay, so ``φ`` is the phase set in the PLL.

PLL phase
~~~~~~~~~

The ``EHXPLLL`` sets a static output phase with ``CLKOS_CPHASE`` in whole VCO periods and ``CLKOS_FPHASE`` in eighths of a VCO period, counted from the output whose ``CPHASE`` equals its divider less one. With the VCO at 450 MHz a fine step is 0.278 ns, which is 15 degrees of 150 MHz, and a coarse step is 120 degrees. (With the VCO at 600 MHz, as ``ecppll`` picks for 150 MHz on its own, a fine step is 11.25 degrees.)

The read phase is 30 degrees, two fine steps (``φ`` = 0.556 ns), which sets ``READ_PHASE_STEPS`` in ``clock_gen`` to 2.

.. list-table::
   :header-rows: 1

   * - Read phase
     - Setup margin
     - Hold margin
   * - 0 degrees (0 ns)
     - 0.20
     - 1.37
   * - 30 degrees (0.556 ns)
     - 0.76
     - 0.81
   * - 60 degrees (1.111 ns)
     - 1.31
     - 0.26

Capture to ``clk_sram``
~~~~~~~~~~~~~~~~~~~~~~~

``dq_capture`` is loaded at 3T + ``φ`` and ``dq_read`` samples it at the next ``clk_sram`` edge, 4T. Because the two clocks come from one PLL at a fixed phase, this is an ordinary register transfer with T - ``φ`` = 6.11 ns for setup and ``φ`` = 0.556 ns plus the clock to Q for hold. The routed path out of context is 1.12 ns (0.40 clock to Q and 0.72 routing), so the setup margin is about 5.0 ns less clock uncertainty. nextpnr lists this path as a cross-domain path without a requirement, so the flow must check its routed delay against T - ``φ`` after every place and route of the full design. If ``φ`` is ever moved above 180 degrees, the transfer must go through a falling-edge stage instead, which keeps at least T/2 for every hop.

Verification
------------

``tb/unit/memory/run.sh`` runs the controller with the SRAM model above, with board delays of 4.3 ns out (output delay plus trace, forwarded clock inverted) and 0.7 ns back. The model drives unknown data outside the read window and flags writes of unknown data, setup or hold violations at its pins, bus contention, and any access at ``0x180000`` or above. The same testbench passes at a read phase of 0.556 ns and 1.667 ns and fails at 4.0 ns.
