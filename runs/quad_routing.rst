Partition routing and finishing
===============================

Run quad-09 stopped before detailed routing. Decap cells were to fill every
gap before routing and plain fill cells the rest after it, but the filler
placer refuses a row that it cannot fill to the last site, and decap cells are
four and seven sites wide. It now places decap with one-site fill cells for
the remainders, which are taken out again before routing.

Run quad-11 routed with no violation, but the decap share of the filler area
was 13.5%:

.. code-block:: text

    check_decap: 2337 decap cells of 19465 um2, 12199 fill cells of 125036 um2
    check_decap: FAIL  decap share 13.5% of the filler area (least 60.0)

The placer had been given the eight-site fill cell too. It takes the widest
cell that fits first, so the eight-site fill cell won over the seven-site
decap, and most of the area went to fill cells that were then removed. With
only the decap cells and the one-site fill cell, run quad-12 reached 91.3%.

Metal fill was first drawn with 1 um squares 1.5 um apart and 1 um from
drawn metal. Metal2 to Metal5 then stood at 22 to 27% over the die. With
3.5 um squares ahead of the small ones, both 0.6 um apart and 0.6 um from
drawn metal, the kit's density deck gives on the final GDS of run quad-14:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 37.3%
     - 35 to 55%
   * - GatPoly
     - 20.2%
     - 15% at least
   * - Metal1
     - 40.2%
     - 35 to 60%
   * - Metal2
     - 27.3%
     - 35 to 60%, missed
   * - Metal3
     - 30.8%
     - 35 to 60%, missed
   * - Metal4
     - 40.8%
     - 35 to 60%
   * - Metal5
     - 43.8%
     - 35 to 60%
   * - TopMetal1
     - 36.3%
     - 25 to 70%

The decap cells raised Activ from 35.1% in run quad-11 to 37.3%. Inside the
corridor
Metal2 stands at 16% and Metal3 at 21%, fill included, because the routing
leaves few gaps wide enough for a 1 um square. TopMetal2, at 0%, is the top's.
The global rules on Metal2 and Metal3 are judged on the top's merged GDS, and
no window rule of these layers failed on the partition alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - quad-09
     - stopped at the decap fill
   * - quad-10
     - routed, 0 violations, 0 antenna faults; hold at the fast corner 0.049 ns
   * - quad-11
     - routed, 0 violations; decap share 13.5%
   * - quad-12
     - routed, 0 violations, 0 antenna faults, no overflow; setup +0.566 ns,
       hold +0.095 ns; utilization 49.9%, decap share 91.3%, 196 spare cells
       (1.55%), farthest cell 124.9 um from a group
