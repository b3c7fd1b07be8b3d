Floorplan
=========

The floorplan follows the pins. Channel A takes the upper half of the die and channel B the lower half. Each channel's SRAM controller sits by its data bank on the top edge, its capture and pyramid builder by its sensor bank on the left edge, and its forwarder by its host video bank on the right edge. The host port sits on the right edge between the two halves.

Release 1.0 is placed without these regions. ``flow/pnr.sh`` runs the static placer with the pins of ``flow/talus.lpf`` only, and the placement fills the device evenly (``runs/release-1.0-seed1.png``). The regions below are written as nextpnr placement constraints, but the first trial with them did not route (``runs/floorplan-first.md``), because the channel halves were packed denser than the device as a whole.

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

Regions
-------

``flow/floorplan.txt`` holds the regions in the tile coordinates above, and ``flow/floorplan.py`` applies them when you pass it to nextpnr-ecp5 with ``--pre-place flow/floorplan.py``. A tile belongs to the first region that lists it, so the small regions are cut out of the channel halves, and a cell goes to the region of the first line whose pattern matches its name. The FIFO lines take only the ``clk_sram`` side of a FIFO. The script stops when a pattern matches nothing or a region cannot hold the logic, block RAMs and multipliers constrained to it. ``python3 flow/floorplan.py check PLACED.json`` checks that every constrained cell of a placed design written with ``--write`` lies inside its region.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0, x1, y1)
     - Cells
     - Reason
   * - ``sram_a``
     - 24, 2, 50, 4 and 40, 5, 44, 22
     - ``channel_a.sram_ctrl``, its flush synchronizer, the ``clk_sram`` side of the write, request and response FIFOs
     - SRAM A pins in bank 0
   * - ``sram_b``
     - 86, 2, 112, 4 and 96, 5, 100, 22
     - the same for channel B
     - SRAM B data and control in bank 1
   * - ``video_a``, ``video_b``
     - 105, 19, 124, 24 and 105, 46, 124, 51
     - each channel's forwarder and record buffer
     - host video A in bank 2, host video B in bank 3
   * - ``host``
     - 100, 37, 124, 45
     - QSPI slave, register block, reset control, clock monitors and every cell that no other line places
     - QSPI in bank 2, between the channels
   * - ``sensor_a``, ``sensor_b``
     - 2, 11, 24, 27 and 2, 46, 30, 57
     - each channel's capture and pyramid builder
     - sensor A in bank 7, sensor B in bank 6
   * - ``channel_a``
     - 2, 2, 124, 53
     - the rest of channel A
     - upper half
   * - ``channel_b``
     - 2, 54, 124, 93 and 100, 30, 124, 36
     - the rest of channel B
     - lower half, with more multiplier sites from row 34

A group ``address_stages`` of four small regions, for the SRAM address stage registers of ``sram_ctrl`` along the routes from bank 1 to bank 4 and from bank 0 to bank 1, is switched off in the table. Its patterns name the stages ``address_stage_1`` and ``address_stage_2``, while synthesis names them ``address_stage[1]`` and ``address_stage[2]``, so they must be renamed before the group is switched on.

Next version
------------

The trial shows that the halves need room. A next version constrains only the SRAM controllers, the captures and the forwarders, each region sized to what it holds, and leaves the engines, the corner detectors and the point tables free within the die. Each change must be judged on routed seeds against ``runs/release-1.0.md``.
