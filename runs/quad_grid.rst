Partition grid
==============

The first grids had Metal5 straps 2.2 um wide between Metal1 rails and
TopMetal1 straps, at a pitch of 50.4 um and then of 52.92 um with each strap
centred between two rails. The grid generator stopped both times, because it
found stretches of rail about four rows high and as wide as the core that it
could not join to the grid, such as one from y = 154.76 to 170.32 um on VSS.
The tool's lines are among the log excerpts in the tools folder. Every reported
stretch was centred on a Metal5 strap of the other net. A rail
reaches TopMetal1 only through a via stack that lands on Metal5 beside that
strap, and a wide strap left too little room for the stack. Trials with the
strap centred between two rails:

.. list-table::
   :header-rows: 1

   * - Metal5 strap width (um)
     - Clearance from strap edge to rail centre (um)
     - Result
   * - 2.2
     - 0.79
     - channels left, grid refused
   * - 1.6
     - 1.09
     - channels left, grid refused
   * - 1.2
     - 1.29
     - grid built, both nets in one piece
   * - 1.0
     - 1.39
     - grid built

The grid now uses 1.2 um straps, VDD and VSS seven rows apart, each centred
between two rails. ``check_power_grid`` reports both nets connected, and every
SRAM supply pin has a Via4 from a Metal5 strap. A second fault showed in the
DEF: Metal5 straps drawn out to the die edge became supply pins on Metal5, which
the floorplan check refused. They now end at the core, and the supply pins are
on TopMetal1 alone. The static drop has not been measured.
