Clock and reset plan
====================

The tracker has six clocks. Two come from the sensors and free-run against each other and against the board oscillator, three come from one PLL, and the QSPI clock toggles only during a transfer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``cam_a_pclk``, ``cam_b_pclk``
     - sensor, primary clock pins PCLKT7_0 and PCLKT6_0
     - 25 to 80 MHz, drifting, can stop
     - capture, pyramid builder, corner detector, forwarder, write side of the write FIFO
   * - ``clk_sram``
     - PLL CLKOP
     - 150 MHz
     - SRAM controller and arbiter, every SRAM pin register including the read capture
   * - ``clk_sram_lead``
     - PLL CLKOS
     - 150 MHz, leads ``clk_sram`` by 0.556 ns
     - the two ``ODDRX1F`` cells that forward the SRAM clocks, no flops
   * - ``clk_trk``
     - PLL CLKOS2
     - 90 MHz
     - engines, solvers, patch fetch, point tables, buffer managers, register block, clock monitors
   * - ``qspi_sclk``
     - host, primary clock pin PCLKT2_0
     - up to 50 MHz, mode 0
     - QSPI shift registers

PLL
---

One EHXPLLL takes the 25 MHz oscillator (an assumed board figure) on the input pin of the upper-right PLL. The feedback runs from CLKOP, so the VCO runs at 25 MHz x 6 x 3 = 450 MHz. CLKOP and CLKOS divide it by 3 for 150 MHz and CLKOS2 by 5 for 90 MHz. CLKOS leads CLKOP by ``READ_PHASE_STEPS`` (2) steps of one eighth of a VCO period (0.278 ns, 15 degrees of 150 MHz). The PLL sets a phase only as a lag, so ``clock_gen`` programs CLKOS 22 steps behind CLKOP, one period less the lead. The phase comes from ``sram_timing.rst``.

The SRAM clocks and the two video clocks leave the device through ODDRX1F cells with ``D0 = 0`` and ``D1 = 1``, so each forwarded clock is the inverse of the clock that launches its data. The receiver then samples half a period after the data changes. The SRAM clocks are forwarded from ``clk_sram_lead`` and so reach the SRAM 0.556 ns earlier than ``clk_sram`` would, which centres the read data on the ``clk_sram`` edge that captures it.

I/O registers
-------------

Every registered pin has its register in the I/O cell of its PIO, on the clock of its interface. An ECP5 I/O cell has one clock and one set or reset input, which every register of a bidirectional pin shares.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Registers
     - Set or reset
   * - ``cam_*_d``, ``cam_*_lv``, ``cam_*_fv``
     - that sensor's ``pclk``
     - input, behind a 72-tap input delay
     - cleared asynchronously by the channel's ``pclk`` reset
   * - ``vid_*_d``, ``vid_*_lv``, ``vid_*_fv``
     - that sensor's ``pclk``
     - output
     - cleared asynchronously by the channel's ``pclk`` reset
   * - ``qspi_io``
     - ``qspi_sclk``
     - output and tristate
     - ``qspi_cs_n`` high clears the data and sets the tristate, which turns the outputs off at once
   * - ``irq``
     - ``clk_trk``
     - output
     - cleared asynchronously by ``trk_rst_n``
   * - ``sram_*`` except the clock
     - ``clk_sram``
     - output, tristate and input (see ``sram_timing.rst``)
     - none

The QSPI inputs are not registered in their I/O cells. The command register takes the last nibble of a write on the same SCLK edge that samples it, and the host gives no further edge before ``CS_N`` rises, so an input register in front would lose that nibble. ``budgets.rst`` gives their margins through the fabric.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Scope
   * - ``trk_rst_n``
     - ``reset_n`` low or PLL not locked, asynchronously
     - on the second ``clk_trk`` edge after both are good
     - all ``clk_trk`` logic, the ``clk_trk`` side of every crossing
   * - ``sram_rst_n``
     - the same
     - on the second ``clk_sram`` edge
     - both SRAM controllers and the SRAM side of the request and response FIFOs
   * - ``pclk_a_rst_n``, ``pclk_b_rst_n``
     - the system reset, or that channel's buffer manager after a clock loss
     - on the second edge of that sensor clock
     - capture, pyramid, corner detector, forwarder, write side of the write FIFO
   * - write FIFO read side
     - the system reset, or the channel's ``sram_flush``
     - on the second ``clk_sram`` edge
     - read side of that channel's write FIFO
   * - QSPI shift logic
     - ``qspi_cs_n`` high
     - at ``qspi_cs_n`` falling
     - bit counter and shift registers on ``qspi_sclk``

Every reset is asserted asynchronously and released through a two-flop ``reset_sync`` in its own domain. A clock-loss reset is asserted while that sensor clock is dead, so it must be asynchronous, and it is released only after the clock monitor has seen the clock run for 1,024 ``clk_trk`` cycles.

The clock monitor divides each sensor clock by 8 in a flop chain with no reset, because it has to keep running while its own domain is in reset. The divided toggle (10 MHz) is synchronized into ``clk_trk``. The clock is lost after 64 ``clk_trk`` cycles without a change of the toggle, and present again after 1,024 cycles in which no gap exceeded 16 cycles. At power-up the clock counts as absent until it has run for those 1,024 cycles.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each channel synchronizes ``trk_rst_n`` and ``sram_rst_n`` again in its own ``reset_sync``, so its reset nets start next to its own logic. The channel's synchronizer drives no block itself. It feeds a set of copy flops (``reset_copies``), and each copy drives the reset of one block. Every copy asserts with the reset and is released one cycle after the channel's synchronizer, so all blocks of a channel leave reset on the same edge, three ``clk_trk`` or ``clk_sram`` edges after ``trk_rst_n`` or ``sram_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Clock
     - Copies per channel
     - Blocks, one copy each
   * - ``clk_trk``
     - 10
     - each of the four engines, point table, solver, patch fetch, buffer manager, the ``clk_trk`` side of the level synchronizers (``sync_bit``), the ``clk_trk`` sides of the request and response FIFOs
   * - ``clk_sram``
     - 4
     - SRAM controller, read side of the request FIFO, write side of the response FIFO, source of the frame-written pulse

The read side of the write FIFO takes its reset from its own ``reset_sync``, whose input is the channel's ``clk_sram`` reset together with ``sram_flush``.

Yosys merges flops that have the same inputs, and it cuts a register whose bits share one input down to a single flop. Each synchronizer and each copy therefore has its own process with a ``keep`` attribute. ``flow/check_resets.py`` reads the synthesized netlist and fails when a channel does not have its own two synchronizer flops and its full number of copies, or when a reset net reaches the other channel. It prints the fanout of every copy and the largest reset net.

Registers that a reset process assigns but does not reset hold their value during reset, so synthesis gates their enable with the reset through a LUT. The engines, the solver and the point table have such registers, and they take their block's copy through that LUT. The enable nets stay inside the block, because the copy is local.

The output of a ``pulse_sync`` is not gated with its destination's reset. Its only receiver, the buffer manager, takes a copy that asserts and releases on the same edges as the synchronizers' copy, so it holds in reset whenever a gate would have blocked the pulse. A gate would put the synchronizers' copy at the head of the manager's event priority logic, and in release 1.1 that path was the worst ``clk_trk`` path of seeds 1 and 2. Its source flop in the release 1.1 netlist is the synchronizers' copy, with 11 loads, not the buffer manager's copy with 594.

Clock crossings
---------------

Every crossing goes through one of the cells in ``rtl/common`` or through the QSPI handshake. Multi-bit values cross only as FIFO data, or as buses that are held stable by a handshake and read after the handshake's synchronized toggle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - pclk
     - ``clk_sram``
     - pyramid words and frame markers
     - ``async_fifo``, 512 x 57
   * - ``clk_trk``
     - ``clk_sram``
     - patch row requests
     - ``async_fifo``, 16 x 33
   * - ``clk_sram``
     - ``clk_trk``
     - patch words
     - ``async_fifo``, 32 x 45
   * - pclk
     - ``clk_trk``
     - frame start, line start, frame end, candidates done, block start, block end
     - ``pulse_sync``
   * - pclk
     - ``clk_trk``
     - frame error
     - level held from frame end to the next frame, ``sync_bit``, read at the frame-end pulse
   * - ``clk_sram``
     - ``clk_trk``
     - frame written, frame written with error
     - ``pulse_sync``, and a level held until the next marker
   * - ``clk_trk``
     - pclk
     - settings tag and buffer index
     - bus held from the tag toggle to the next frame start, toggle through ``sync_bit``
   * - ``clk_trk``
     - pclk
     - block descriptor
     - bus held from its toggle until the forwarder's block start returns, toggle through ``sync_bit``
   * - pclk
     - ``clk_trk``
     - candidate table
     - ``ram_2c``, a half is read only after its frame's candidates-done pulse
   * - ``clk_trk``
     - pclk
     - record buffer
     - ``ram_2c``, a half is read only after its block descriptor is published
   * - pclk
     - ``clk_trk``
     - divided sensor clock
     - ``sync_bit`` in the clock monitor
   * - ``qspi_sclk``
     - ``clk_trk``
     - register access
     - toggle request through two flops, command held from its toggle until the next command's last edge
   * - ``clk_trk``
     - ``qspi_sclk``
     - read data
     - answer toggle through two flops on the dummy clocks, data held from the toggle
   * - ``clk_trk``
     - ``clk_sram``, pclk
     - ``sram_flush``, sensor-side reset requests
     - asynchronous reset input of a ``reset_sync``

nextpnr analyses each clock on its own and does not time paths between unrelated clocks. The routed delay of each crossing is bounded by the report check in ``flow/signoff/check_crossings.py``, which is run on every full-size placement.
