SRAM timing
===========

Each channel drives its own 2M x 36 pipelined NoBL SRAM at 150 MHz from ``sram_ctrl``. Every SRAM pin is registered in the I/O cell of its own PIO, and all of these registers run on ``clk_sram``:

.. list-table::
   :header-rows: 1

   * - Pins
     - I/O register
     - Cell
     - Start-up value
   * - ``sram_*_addr``
     - output
     - ``OFS1P3DX``
     - 0
   * - ``sram_*_ce_n``, ``sram_*_we_n``, ``sram_*_oe_n``
     - output
     - ``OFS1P3BX``
     - 1
   * - ``sram_*_dq``, write data
     - output
     - ``OFS1P3DX``
     - 0
   * - ``sram_*_dq``, tristate (1 is high impedance)
     - tristate, one per bit
     - ``OFS1P3BX``
     - 1
   * - ``sram_*_dq``, read data
     - input
     - ``IFS1P3DX``
     - 0

Each DQ pin is a ``BB`` whose ``T`` input comes straight from its own tristate flop, with no inverter between flop and buffer. The cells are instantiated in ``sram_ctrl`` with a keep attribute. Without it, synthesis merges the 36 equal tristate flops of a bank into one and can merge a pin flop with a fabric flop of the same input, and the packer then fails or puts the wrong flop in the I/O cell. ``flow/check_iologic.py`` fails the build when any of these registers is not in its I/O cell (see `Checks`_).

The SRAM clock is forwarded through an ``ODDRX1F`` with ``D0 = 0`` and ``D1 = 1`` from ``clk_sram_lead``, a second PLL output at 150 MHz that leads ``clk_sram`` by the read phase ``φ``. The SRAM therefore samples a command half a period less ``φ`` after the FPGA launches it, and the read data window moves ``φ`` earlier, which centres it on the ``clk_sram`` edge that captures it. No flop runs on ``clk_sram_lead``, so there is no transfer between the two clocks, and ``φ`` is only the PLL phase.

Bus cycle
---------

The SRAM samples a command at a rising edge (E0). Write data is sampled at the second rising edge after it (E2). Read data leaves the SRAM ``tCO`` after E1 and is held until ``tOH`` after E2, so it occupies the same bus cycle as write data would. This is the usual timing of pipelined NoBL parts, as ``interface.rst`` describes it, and the testbench SRAM model follows it.

Every bus signal passes through ``STAGES`` fabric registers (2) between the command stage and its pin register. The stages give each long route from the controller to the pins of another bank its own cycle. Channel B's address pins are in bank 4 at the bottom while its controller serves bank 1 at the top right, and channel A's high address pins are in bank 1 while the rest of its bus is in bank 0. Command, address, write data and tristate all take the same stages, so the bus rules below hold at the pins unchanged.

The table gives the ``clk_sram`` edge of each event for a command that loads the command stage at edge ``c``.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - ``command_addr``, ``read_recent``, ``write_recent`` load
     - ``c``
   * - first and second fabric stages load
     - ``c + 1``, ``c + 2``
   * - address, ``CE_N``, ``WE_N`` and ``OE_N`` pin registers load
     - ``n = c + 3``
   * - SRAM samples the command (E0)
     - ``n`` + T/2 - ``φ`` + output delay
   * - DQ data and tristate pin registers load (write)
     - ``n + 2``
   * - SRAM samples write data (E2)
     - ``n + 2`` + T/2 - ``φ`` + output delay
   * - DQ input register captures read data
     - ``n + 3``
   * - ``dq_read`` takes the word
     - ``n + 4``
   * - word enters the response queue
     - ``n + 5``

A read word therefore enters the response queue 8 cycles after its command stage, 2 more than without the stages. In ``sram_ctrl``, ``READ_CYCLES`` (4) counts from the pin register to ``dq_read`` and the tracking pipeline is ``READ_CYCLES + STAGES`` long. A frame marker raises ``frame_written`` ``4 + STAGES`` cycles after it leaves the write FIFO, once the frame's last write has reached the SRAM.

A read never follows a write on the next cycle, because the write data is still driven until the ``n + 3`` edge while the SRAM would turn its outputs on ``tCLZ`` after that write's E2. The arbiter leaves that one cycle idle. A write never follows a read on the next cycle either, because its data would reach the pins while the read data that the capture flop still needs is arriving there.

Arbitration
-----------

The write FIFO is served first whenever it holds 64 words or more. Otherwise a read request is served when one is waiting and its words have room in the response queue, and writes fill every other cycle. The arbiter sees the write FIFO level through registers, 5 ``clk_sram`` cycles after a write, so at most 2 more words arrive before it reacts, and 450 of the 514 places are still free at the watermark. A read request is taken only while 10 places are free in the 16-entry response queue that feeds the response FIFO, and no request is taken in the cycle after an accept, so read data can always be pushed. A frame marker takes no SRAM cycle, and ``frame_written_error`` holds its ``data[0]`` until the next marker.

Reset
-----

The control registers (``CE_N``, ``WE_N``, ``OE_N``) and the tristate registers start at 1 from configuration, and the address and data registers at 0. The fabric stages of the controls and the tristate are reset asynchronously to 1 and also start at 1, so the first ``clk_sram`` edge cannot load a command into the pins before the reset is seen. The channel's ``sram_ctrl`` reset also presets the three control registers asynchronously through ``PD``, so ``CE_N``, ``WE_N`` and ``OE_N`` go high when it asserts, also while ``clk_sram`` is stopped. The other pin registers have no reset, and ``DQ`` is released at the next ``clk_sram`` edge. A write whose command already reached the pins can then be sampled by the SRAM with ``DQ`` released. This is harmless, because every buffer is invalid after a reset. If the PLL loses lock and ``clk_sram`` stops, the address and data pins hold their last value until the clock returns.

The preset is the only user of the I/O cell's ``LSR`` on the control pins, because these pins have no tristate or input register. The output and tristate registers of a ``DQ`` pin share one ``LSR`` and one ``SRMODE`` with its input register, so a preset of the tristate alone cannot be packed, and the ``DQ`` registers are left without a reset. The preset ends on the same ``clk_sram`` edge as the reset of the fabric stages. The last stage then holds 1 for two more edges, so the pin registers load 1 whichever edge first sees the release, and the release needs no recovery margin, although the SDF file lists an ``LSR`` setup for the I/O cell.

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

Command and write data
~~~~~~~~~~~~~~~~~~~~~~

The signal and the SRAM clock leave the FPGA through the same kind of I/O register and output buffer, so only their skew, the trace mismatch and the read phase count against the half period. The SRAM edge comes T/2 - ``φ`` after the launch and the next change T/2 + ``φ`` after the SRAM edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - setup at the SRAM
     - 3.333 - ``φ`` - 0.5 - 0.2 - 1.5
     - 1.13 - ``φ``
   * - hold at the SRAM
     - 3.333 + ``φ`` - 0.5 - 0.2 - 0.5
     - 2.13 + ``φ``

Read data
~~~~~~~~~

Counted from the FPGA edge that loads the read command into the pin registers, the SRAM edge E1 is at 1.5T - ``φ`` plus the clock output delay and trace. The read data window at the FPGA pads is:

* valid from 10.000 - ``φ`` + 4.2 + 0.8 + 3.5 + 0.8 = 19.30 - ``φ``
* held until 16.667 - ``φ`` + 3.0 + 0.6 + 1.5 + 0.6 = 22.37 - ``φ``

The capture edge is the ``clk_sram`` edge at 3T = 20.00. After the input setup of 0.5 and hold of 1.0, the setup margin is 0.20 + ``φ`` and the hold margin is 1.37 - ``φ``. Both PLL outputs reach the I/O cells through primary clock nets with the same insertion delay, so ``φ`` is the phase set in the PLL.

Read phase
~~~~~~~~~~

The three margins that depend on ``φ`` are equal to the smallest at ``φ`` = 0.465 ns, where command setup and read setup meet. The PLL moves ``φ`` in fine steps of one eighth of the 2.222 ns VCO period (0.278 ns, 15 degrees of 150 MHz):

.. list-table::
   :header-rows: 1

   * - Read phase
     - Command setup
     - Read setup
     - Read hold
     - Smallest
   * - 0 steps (0 ns)
     - 1.13
     - 0.20
     - 1.37
     - 0.20
   * - 1 step (0.278 ns)
     - 0.86
     - 0.48
     - 1.09
     - 0.48
   * - 2 steps (0.556 ns)
     - 0.58
     - 0.76
     - 0.81
     - 0.58
   * - 3 steps (0.833 ns)
     - 0.30
     - 1.03
     - 0.54
     - 0.30

Two steps give the largest smallest margin, so ``READ_PHASE_STEPS`` in ``clock_gen`` is 2. The ``EHXPLLL`` sets a static phase only as a lag of its output behind CLKOP, so ``clk_sram_lead`` is CLKOS set 22 fine steps (24 less 2) behind ``clk_sram``, which is ``CLKOS_CPHASE`` 4 and ``CLKOS_FPHASE`` 6 against ``CLKOP_CPHASE`` 2.

Fabric stages
~~~~~~~~~~~~~

In the third full-size run (``runs/pnr-third.md``, seed 2) a net from channel B's reset synchronizer to the ``sram_b_addr`` pin register took 6.70 ns of routing, more than the period. With one stage at the middle of such a route, each hop has about 3.35 ns of routing plus 0.40 ns of clock to Q, which fits in 6.67 ns only if the stage is placed near the middle. Two stages split the route in three, about 2.2 ns of routing each, and leave the placer room. The cost is 2 cycles of read latency, which the response queue credits already cover. The placer puts the stages without floorplan regions. ``flow/signoff/address_stages.py``, which ``flow/pnr.sh`` runs on every routed seed, traces every bit of each hop in the routed SDF and fails when a hop is missing or longer than the period. Its delay is clock to Q, routing and setup at the maximum SDF figures. On the committed seed 1 of release 1.1 (``runs/release-1.1.md``) the worst bit of each hop is:

.. list-table::
   :header-rows: 1

   * - Hop
     - Channel A
     - Channel B
   * - ``command_addr`` to stage 1
     - 3.146 ns (bit 20)
     - 3.019 ns (bit 4)
   * - stage 1 to stage 2
     - 2.496 ns (bit 14)
     - 2.534 ns (bit 17)
   * - stage 2 to the pin register
     - 2.648 ns (bit 10)
     - 1.893 ns (bit 9)

The stage registers are ``address_stage``, ``data_stage`` and ``control_stages`` in ``sram_ctrl``, and synthesis names the address stage flops ``channel_a.sram_ctrl.address_stage[1]_TRELLIS_FF_Q_*`` and so on, for each stage and channel.

Checks
------

``tb/unit/memory/run.sh`` runs the controller with the SRAM model above, with board delays of 4.3 ns out (output delay plus trace, forwarded clock inverted and moved earlier by ``φ``) and 0.7 ns back. The model drives unknown data outside the read window and flags writes of unknown data, setup or hold violations at its pins, bus contention, and any access at ``0x180000`` or above. The same testbench passes at a read phase of 0.556 ns and 1.111 ns. The top-level testbench forwards the SRAM clock from the PLL model's ``clk_sram_lead`` output and runs every case with the I/O cell models of ``tb/models``.

``flow/check_iologic.py`` reads the JSON that nextpnr writes with ``--write`` and looks up, for every bit of every port listed in ``flow/io_registers.txt``, the I/O logic cell at the site of the port's pad. It fails when an input, output or tristate register that the list names is not configured there, when an input delay differs from the listed value, and when any flop that asked for an I/O cell stayed in the fabric. ``make pack iologic`` runs it on the packed design in CI, and ``flow/pnr.sh`` runs it on the routed design of every seed.

The budget figures above are arithmetic on assumed figures. The fabric hops up to the pin registers are routed delays of the committed seed, listed above.
