Floorplan
=========

The image is placed without regions. ``flow/pnr.sh`` runs the static placer with the pins of ``flow/talus.lpf`` only, and the placer puts each unit where its connections pull it. The pins decide the result. Both SRAM controllers gather along the top edge by their data banks, the host port, forwarders, buffer managers and corner detectors along the right edge by the video and QSPI banks, and the engines fill the rest of the die, channel A's in the upper left and channel B's in the lower half.

Three trials with placement regions missed (see `Placement regions`_), so this page describes the placement of the committed seed, read from its routed design.

As built
--------

The table gives where the placer put each unit on seed 1 of release 1.1 (``runs/release-1.1.md``), from ``flow/placement_units.py``, which ``flow/pnr.sh`` runs on every routed seed. Coordinates are tiles (see `Device grid`_), and the box holds 90% of the unit's cells. The SRAM controller includes the FIFOs, and the host port is the QSPI slave, the register block, the reset control and the clock monitors. The picture of the same placement is ``runs/release-1.1-seed1-units.png``, where channel A is drawn in full colour and channel B pale.

.. list-table::
   :header-rows: 1

   * - Unit
     - Channel A cells
     - Channel A median, box (x, y)
     - Channel B cells
     - Channel B median, box (x, y)
   * - SRAM controller
     - 1,624
     - 14, 8; 3 to 33, 2 to 15
     - 2,004
     - 101, 28; 84 to 116, 8 to 61
   * - capture
     - 670
     - 28, 4; 14 to 117, 2 to 11
     - 221
     - 106, 57; 4 to 109, 41 to 60
   * - pyramid builder
     - 3,150
     - 69, 5; 15 to 89, 2 to 20
     - 3,199
     - 105, 41; 90 to 113, 25 to 53
   * - corner detector
     - 4,301
     - 113, 15; 93 to 123, 3 to 45
     - 4,269
     - 111, 52; 82 to 123, 39 to 69
   * - engines
     - 39,988
     - 40, 32; 8 to 82, 6 to 61
     - 40,216
     - 57, 78; 9 to 116, 57 to 92
   * - solver
     - 3,792
     - 88, 11; 59 to 105, 2 to 40
     - 3,833
     - 90, 51; 53 to 100, 29 to 64
   * - point table
     - 2,060
     - 99, 17; 61 to 112, 9 to 27
     - 2,126
     - 112, 69; 99 to 123, 61 to 79
   * - patch fetch
     - 2,630
     - 4, 23; 2 to 17, 6 to 52
     - 2,543
     - 88, 56; 77 to 101, 47 to 73
   * - buffer manager
     - 1,140
     - 118, 19; 89 to 124, 13 to 31
     - 800
     - 118, 56; 103 to 123, 44 to 67
   * - forwarder
     - 316
     - 114, 21; 87 to 121, 15 to 28
     - 335
     - 110, 62; 103 to 117, 52 to 68
   * - record buffer
     - 160
     - 114, 23; 89 to 119, 18 to 25
     - 126
     - 113, 63; 108 to 117, 54 to 69
   * - host port
     - 2,067 (shared)
     - 121, 35; 110 to 124, 17 to 48
     -
     -

Two units sit far from their pins. Channel B's SRAM controller lies between its data and control bank on the top edge and its address bank on the bottom edge, with the two address stages along the route (``doc/sram_timing.rst`` lists each hop). Each capture sits where its outputs go rather than by its sensor pins on the left edge, because the forwarded video leaves on the right edge and the pyramid builder sits by the SRAM. The sensor input registers stay in their I/O cells, so the long hop is from the pin register into the capture logic or from the capture into the forwarder, each a single register-to-register path within the pixel clock period.

Device grid
-----------

Regions are given in nextpnr tile coordinates, x from 0 (left) to 126 and y from 0 (top) to 95, and a rectangle includes both corner tiles. The logic tiles are x 2 to 124 and y 2 to 93, each with 8 ``TRELLIS_COMB`` and 8 ``TRELLIS_FF`` sites. Seven rows hold no logic because they carry the hard blocks.

.. list-table::
   :header-rows: 1

   * - Row (y)
     - Content
   * - 10, 34, 58
     - 52 MULT18X18D each, in pairs at x 4 to 119
   * - 22, 46, 70, 82
     - 52 DP16KD each, at x 4 to 120

The pins of each bank stand at these tiles (from the Trellis database, ``iodb.json``):

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge and tiles
     - Use
   * - 0
     - top, x 4 to 65
     - SRAM A control, data and address bits 0 to 15
   * - 1
     - top, x 69 to 121
     - SRAM A address bits 16 to 20 (x 69 to 74), SRAM B control and data (x 74 to 119)
   * - 2
     - right, y 11 to 44
     - QSPI (y 11 to 14), host video A (y 17 to 26)
   * - 3
     - right, y 47 to 92
     - host video B (y 47 to 56)
   * - 4
     - bottom, x 96 to 121
     - SRAM B address (x 96 to 119)
   * - 6
     - left, y 47 to 92
     - sensor B (y 47 to 56)
   * - 7
     - left, y 11 to 44
     - sensor A (y 11 to 20, clock at y 44)

Placement regions
-----------------

``flow/floorplan.py`` applies a table of regions (``flow/floorplan.txt``) through nextpnr's ``--pre-place`` hook, and ``flow/pnr.sh`` passes it when you set ``FLOORPLAN`` to a table. A tile belongs to the first region that lists it, a cell goes to the region of the first line whose pattern matches its name, and ``python3 flow/floorplan.py check ROUTED.json`` checks that every constrained cell lies inside its region. The script stops when a pattern matches nothing or a region cannot hold the logic, block RAMs and multipliers constrained to it.

Every trial placed the same netlist with and without regions and was judged on the routed seeds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Regions
     - Result
   * - first (``runs/floorplan-first.md``)
     - each channel in one half of the die, with small regions for the SRAM controllers, captures, forwarders and host port cut out of the halves
     - 81,000 to 94,000 routing conflicts left after about 100 minutes, unrouted
   * - second (same record)
     - as the first, with the forwarders, record buffers and write FIFO memories kept in their channel half
     - routed, but every clock but QSPI missed (``clk_trk`` 78 to 80 MHz) at twice the run time
   * - third (``runs/floorplan-third.md``)
     - only the logic that faces the pins, with everything else in one free region
     - 123,000 to 174,000 overused wires left after 33 to 40 minutes of routing, unrouted

The design fills 77% of the device's logic sites. Any region sized to leave its own logic room stays partly empty and raises the density of everything else, and the static placer legalises cells into their regions only after spreading them without regard to the regions, which added 290,000 to 320,000 of wirelength in the third trial. The table in ``flow/floorplan.txt`` is that of the third trial.

