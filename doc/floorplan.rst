Floorplan
=========

The image is placed without regions. ``flow/pnr.sh`` runs the static placer with the pins of ``flow/talus.lpf`` only, and the placer puts each unit where its connections pull it. The pins decide the result. Channel A's SRAM controller gathers along the top edge by its data bank, while channel B's lies between its data bank on the top edge and its address bank on the bottom edge. The host port, forwarders, buffer managers and corner detectors along the right edge by the video and QSPI banks, and the engines fill the rest of the die, channel A's in the upper left and channel B's in the lower half.

Three trials with placement regions missed (see `Placement regions`_), so this page describes the placement of the committed seed, read from its routed design.

As built
--------

The table gives where the placer put each unit on seed 1 of release 1.2 (``runs/release-1.2.md``), from ``flow/placement_units.py``, which ``flow/pnr.sh`` runs on every routed seed. Coordinates are tiles (see `Device grid`_), and the box holds 90% of the unit's cells. The SRAM controller includes the FIFOs, and the host port is the QSPI slave, the register block, the reset control and the clock monitors. The picture of the same placement is ``runs/release-1.2-seed1-units.png``, where channel A is drawn in full colour and channel B pale.

.. list-table::
   :header-rows: 1

   * - Unit
     - Channel A cells
     - Channel A median, box (x, y)
     - Channel B cells
     - Channel B median, box (x, y)
   * - SRAM controller
     - 2,080
     - 34, 5; 5 to 66, 2 to 9
     - 1,605
     - 102, 28; 93 to 109, 4 to 48
   * - capture
     - 212
     - 114, 3; 10 to 117, 2 to 8
     - 619
     - 118, 45; 111 to 123, 37 to 64
   * - pyramid builder
     - 3,167
     - 66, 6; 28 to 93, 2 to 19
     - 3,145
     - 119, 52; 111 to 124, 40 to 64
   * - corner detector
     - 4,321
     - 114, 18; 87 to 123, 3 to 37
     - 4,370
     - 111, 74; 86 to 123, 56 to 88
   * - engines
     - 38,968
     - 34, 33; 4 to 82, 9 to 64
     - 38,936
     - 66, 76; 13 to 112, 52 to 92
   * - solver
     - 3,796
     - 53, 51; 46 to 63, 28 to 88
     - 3,839
     - 91, 48; 49 to 106, 4 to 65
   * - point table
     - 2,120
     - 86, 19; 62 to 104, 12 to 27
     - 2,193
     - 102, 56; 82 to 111, 45 to 69
   * - patch fetch
     - 2,572
     - 15, 8; 2 to 57, 2 to 20
     - 2,595
     - 95, 42; 39 to 104, 30 to 68
   * - buffer manager
     - 1,085
     - 111, 16; 86 to 120, 9 to 35
     - 906
     - 111, 39; 97 to 123, 32 to 59
   * - forwarder
     - 484
     - 110, 17; 87 to 120, 4 to 27
     - 570
     - 112, 43; 101 to 116, 37 to 49
   * - record buffer
     - 118
     - 106, 16; 84 to 116, 9 to 23
     - 36
     - 111, 44; 96 to 112, 42 to 46
   * - host port
     - 1,883 (shared)
     - 115, 28; 103 to 124, 9 to 37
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

