Budgets
=======

This document derives the main sizes and margins of the tracker. Figures marked *assumed* are board, sensor or host values that the specification takes as given and that a board design must confirm.

Tracking time
-------------

Each camera tracks at most 384 points forward and back through three levels, so a batch holds 384 x 2 x 3 = 2,304 level tracks. A level track is one prologue pass and at most 8 iteration passes of 225 window pixels, one pixel per cycle, which is 9 x 225 = 2,025 cycles. One camera's batch is therefore 2,304 x 2,025 = 4,665,600 engine cycles, and its four engines take 1,166,400 cycles, or 12.96 ms at 90 MHz.

The requirements give 11.5 ms for the same worst case. That figure counts the 8.3 million weighted updates of the iteration passes only (384 x 2 x 2 x 3 x 8 x 225 = 8,294,400 over eight engines at 90 MHz is 11.52 ms), and the prologue pass adds 384 x 2 x 3 x 225 / 4 cycles per camera, which is 1.44 ms. This document uses 12.96 ms.

A batch starts when frame ``n`` is complete in SRAM, a few microseconds after its last line, and is cut at line ``CUTOFF`` of frame ``n+1``. With 800 active lines, the minimum of 5 blanking lines and 60 frames per second, a line takes 16.67 ms / 805 = 20.7 us. From the end of frame ``n`` to line 790 of frame ``n+1`` there are 5 + 790 = 795 lines, which is 16.46 ms. The batch needs 12.96 ms plus pass overhead. In the RTL a prologue pass takes 270 cycles (three extra columns per window row for the gradients), every pass has 4 setup cycles, and a solve takes about 38 cycles that the other context's pass mostly hides. The fetch unit grants a patch request from a registered copy of it, so a request that finds the fetch unit free waits one cycle more than a combinational grant would. A level track makes two requests, so an engine loses at most 2 x 576 = 1,152 cycles (12.8 us at 90 MHz) in a batch. With every point at eight passes on every level, the worst-rate run of release 1.4 (``runs/release-1.4.md``) measured batches of at most 14.17 ms, an average of 2,214 cycles a level track on each engine (576 level tracks), replacement and record writing included. A batch fits its 16.46 ms window while that average stays below 2,572 cycles. Every batch ended at least 2.22 ms before its cut, and that margin is left for fetch stalls. Replacement and record writing after the cut take about 3,000 cycles (33 us, under 2 lines), and the block is due when ``FV`` of frame ``n+1`` falls, 10 lines after line 790.

SRAM capacity and bandwidth
---------------------------

A pyramid buffer holds 800 x 427 + 400 x 214 + 200 x 107 = 448,600 words. Three buffers use 1,345,800 of the 2,097,152 words of a bank, placed at 512K-word boundaries.

The pyramid writes 1280 x 800 x (1 + 1/4 + 1/16) = 1,344,000 pixels a frame, 80.6 million pixels a second at 60 frames per second, or 26.9 million words a second packed three to a word. A level track fetches an 18x18 previous patch in 18 rows of 7 words and a 24x24 next patch in 24 rows of 9 words, 342 words in all, so a batch reads 2,304 x 342 = 788,000 words, 47.3 million words a second on average. Together that is 74.2 million words a second, 49% of the raw 150 million and 71% of the 105 million that the requirements take as usable (70% efficiency).

Reads are not spread over the frame. During the 12.96 ms of a worst-case batch they average 60.8 million words a second, so the peak load is 87.7 million words a second, 83% of the usable figure. When points converge in a few iterations, the engines ask for patches faster than this and wait on the fetch, which costs time only in batches that are short anyway.

The write FIFO holds 514 words (512 in its block RAM and two output registers). The arbiter serves writes first whenever the FIFO holds 64 or more, and a write takes one SRAM cycle, so the FIFO drains at 150 million words a second against a fill rate that never exceeds one word per sensor clock.

Pins
----

The requirements estimate about 205 of the 365 pins. The pin plan in ``pins.rst`` uses 191: 15 for each sensor, 15 for each host video port, 6 for QSPI, 3 for the oscillator, ``reset_n`` and ``irq``, and 61 for each SRAM (36 data, 21 address, clock, ``CE_N``, ``WE_N`` and ``OE_N``). The count follows from the ports and is kept, because the estimate is not an external figure.

The board rule puts the SRAMs on the top and bottom, but the bottom of this package has only the 24 user pins of bank 4 and the configuration pins of bank 8. That is an external fact, so SRAM B has its data and control in top bank 1 and its 21 address pins in bank 4.

Sensor input timing
-------------------

The sensor data, ``LV`` and ``FV`` are captured on the rising edge of their own pixel clock in an input register in the I/O cell of each pin (``IFS1P3DX``). The PIO input delay (``DELAYG``, ``DEL_MODE`` ``USER_DEFINED``) sits between the pad and that register and holds the data back by ``DEL_VALUE`` taps. The delay is on the data only, so the clock monitors and the clock-loss behaviour are unchanged. At 80 MHz the period is 12.5 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Sensor output valid before the PCLK rising edge at the FPGA pins (assumed)
     - 3.0 ns
   * - Sensor output valid after the PCLK rising edge at the FPGA pins (assumed)
     - 3.0 ns
   * - Board skew between PCLK and data (assumed)
     - 0.3 ns
   * - PCLK insertion from its pin to the input registers, less the pad to register data path (assumed)
     - 0.5 to 3.5 ns
   * - Input register setup and hold at its data input (assumed)
     - 0.3 ns each
   * - Input delay per tap (assumed, nextpnr gives no figure)
     - 20 to 35 ps, 25 ps nominal

Without the delay, the clock reaches the register up to 3.5 ns after the data, and the hold margin is 3.0 - 0.3 - 3.5 - 0.3 = -1.1 ns. With a delay ``D`` in the data path, the margins are:

* setup: 3.0 - 0.3 + 0.5 - ``D`` - 0.3 = 2.9 - ``D``
* hold: 3.0 - 0.3 - 3.5 + ``D`` - 0.3 = ``D`` - 1.1

Setup is worst at the longest tap and hold at the shortest, so the two worst cases are equal at 2.9 - 0.035 N = 0.020 N - 1.1, or N = 72.7 taps. ``DEL_VALUE`` is 72 (``INPUT_DELAY_TAPS`` in ``capture``), which gives ``D`` from 1.44 to 2.52 ns.

.. list-table::
   :header-rows: 1

   * - Tap delay
     - ``D``
     - Setup margin
     - Hold margin
   * - 20 ps
     - 1.44 ns
     - 1.46 ns
     - 0.34 ns
   * - 25 ps (nominal)
     - 1.80 ns
     - 1.10 ns
     - 0.70 ns
   * - 35 ps
     - 2.52 ns
     - 0.38 ns
     - 1.42 ns

Both margins are positive over the whole assumed tap range. The tap delay and the PCLK insertion must be confirmed from the device data sheet and a placed design before the board is released, and ``DEL_VALUE`` is the one figure to change if they differ. ``flow/check_iologic.py`` checks on every pack and every routed seed that each sensor input register is in its I/O cell with the listed delay.

Video output timing
-------------------

The forwarder drives ``vid_*_d``, ``vid_*_lv`` and ``vid_*_fv`` from output registers in their I/O cells (``OFS1P3DX``) on the rising edge of the sensor clock, and forwards the inverted clock through an ODDRX1F, so the host's rising edge comes half a period (6.25 ns) after the data changes. The output register is the sixth of the six cycles by which the video follows its sensor. Data and clock leave through I/O cells of the same bank on the same clock net, so their skew is only the difference in clock insertion and output buffer between two I/O cells, assumed below 0.5 ns. With a host setup and hold of 2.0 ns and 1.0 ns (assumed) and 0.3 ns of board skew, the margins are 6.25 - 0.5 - 0.3 - 2.0 = 3.45 ns for setup and 6.25 - 0.5 - 0.3 - 1.0 = 4.45 ns for hold.

QSPI timing
-----------

The host changes ``IO`` after the falling edge of ``SCLK`` and the tracker samples on the rising edge, half a period (10 ns at 50 MHz) later. The inputs are sampled by fabric registers, because the last nibble of a write is taken on the same edge that samples it (see ``clocking.rst``). With a host launch delay of up to 3 ns (assumed), 0.3 ns of board skew and a clock path up to 3.5 ns longer than the data path (as for the sensors), setup has 10 - 3 - 0.3 = 6.7 ns plus the clock delay, and hold has 10 - 3.5 - 0.3 = 6.2 ns.

For reads, the tracker launches each nibble from output registers in the ``IO`` pins' I/O cells on a rising edge, and the host samples it on the next one, 20 ns later. Each pin has its own tristate register, which ``CS_N`` high sets asynchronously, so the outputs turn off as soon as the host ends the transfer. The launch path is at most 3.5 ns of clock insertion, 0.5 ns in the output register and 4.0 ns through the LVCMOS18 output (assumed), 8.0 ns in all. With 0.3 ns of board skew and a host setup of 3 ns (assumed), setup has 20 - 8.0 - 0.3 - 3 = 8.7 ns. The earliest change is at least 2 ns after the edge (assumed minimum of the same path), which covers a host hold of up to 2 ns.

``irq`` is driven from an output register in its I/O cell on ``clk_trk``. The host samples it asynchronously, so it has no timing budget.

SRAM timing
-----------

The SRAM interface budget at 150 MHz is in ``sram_timing.rst``.
