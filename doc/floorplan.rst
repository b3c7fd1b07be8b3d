Floorplan
=========

The floorplan follows the pins. Each channel's logic sits between its sensor on the left, its SRAM on the top or bottom and its host video port on the right, so that no path of one channel crosses the other channel's area.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic
     - Reason
   * - upper left
     - channel A capture, pyramid builder, corner detector, write FIFO
     - sensor A pins in bank 7, SRAM A in bank 0
   * - top, left of centre
     - channel A SRAM controller and the SRAM side of its FIFOs
     - SRAM A pins in bank 0
   * - upper half, centre
     - channel A engines, solver, patch fetch, point table, buffer manager
     - between SRAM A and host video A
   * - upper right
     - channel A forwarder and record buffer, QSPI slave, register block
     - host video A and QSPI in bank 2
   * - lower left
     - channel B capture, pyramid builder, corner detector, write FIFO
     - sensor B pins in bank 6
   * - top right and bottom right
     - channel B SRAM controller, with a register stage on the address path to bank 4
     - SRAM B data and control in bank 1, address in bank 4
   * - lower half, centre
     - channel B engines, solver, patch fetch, point table, buffer manager
     - between SRAM B and host video B
   * - lower right
     - channel B forwarder and record buffer
     - host video B in bank 3

The block RAMs and multipliers of the ECP5 stand in rows across the whole die, so each engine's multipliers come from the rows of its own half.

This floorplan is not yet applied as placement constraints. The first full-size placement (``runs/pnr-first.md``) filled 81% of the logic evenly over the die, with no free area left to separate the channels, and its worst routed paths are long routes inside one engine or between a block RAM and its reader rather than paths between the channels.
