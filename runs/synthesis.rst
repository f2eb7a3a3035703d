First synthesis and the number of trigger units
===============================================

Both levels were synthesized at full size at the slow corner (1.08 V, 125 C)
with registers kept by name, the partition on its own and the top with
``lsm_quad`` as a black box. The counts include buffers and ties.

.. list-table::
   :header-rows: 1

   * - Level
     - ``TRIG_UNITS``
     - Cells
     - Registers
     - Estimate
   * - ``lsm_quad``
     -
     - 9,378
     - 1,664
     - 15,000
   * - ``lsm_top``, own logic
     - 4
     - 11,205
     - 2,525
     - 12,000
   * - ``lsm_top``, own logic
     - 5
     - 12,219
     - 2,691
     - 12,000
   * - ``lsm_top``, own logic
     - 8
     - 14,902
     - 3,189
     - 12,000
   * - ``lsm_top``, own logic
     - 16
     - 22,386
     - 4,517
     - 12,000

A trigger unit costs about 930 cells, most of them the enable multiplexers in
front of its 160 settings flip-flops, since the kit's scan flip-flop has no
enable input. Five units came nearest the top's own estimate, so
``TRIG_UNITS`` was first set to 5. The drain time does not depend on it.

The partition comes out at 62% of its estimate. Nothing was added to reach the
estimate. The corridor between the SRAM rows is sized from the real synthesis
area instead, which makes the partition 570.78 um tall in place of the planned
750 um (see *Physical design*, Partition floorplan). The counts at 4, 8 and 16
units come from trial runs on the RTL of commit ``e7be03a``; the others are
rows ``quad-synth`` and ``top-synth`` of the run table.

Eight trigger units
-------------------

With five units the whole block came to 68,744 placed cells (runs quad-14 and
top-16), against the specification's total of about 72,000 with eight units
planned. The partitions stayed under their estimate and the top grew over its
own from synthesis to placement, so the total is the figure to meet, and
``TRIG_UNITS`` is now 8. Placed cells leave out fill, decap and tie cells
(``make cell-counts``). Synthesized counts are the sign-off command's
``synth_cells``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Run
   * - ``lsm_quad``, each
     - 9,427
     - 12,285
     - quad-15
   * - ``lsm_top``, own cells, eight units
     - 15,072
     - 22,587
     - top-17
   * - Total, four partitions and the top
     - 52,780
     - 71,727
     -

The total is within 0.4% of the specification's figure. Four units fewer or
more would move it by about 5,000 cells.

Run top-20, whose timing repair removes about a thousand buffers that top-17
kept (``runs/release.rst``), places 21,513 of the top's own cells, 70,653 in
all, 1.9% under the specification's figure.
