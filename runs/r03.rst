Revision 03: layout of both levels at 137.5 MHz and at S150
===========================================================

Revision 03 (*Specification*, Revision 03) was laid out again from synthesis
in both speed grades, with the released outlines, pins and settings, in the
work tree with ``GRADE=r03`` and ``GRADE=s150_r03`` (*Physical design*, the
grades' settings in ``flow/r03/`` and ``flow/s150_r03/``). Each level's
sign-off configuration holds it to its released twin's ports, pin shapes, pin
order and outline (``[frozen]``): the 137.5 MHz partition to release 1.2's,
the 137.5 MHz top to revision 02's ECO 1 layout, and the S150 levels to
release 1.4's. make builds them again from the committed files (``make
signoff-r03``, ``make signoff-s150_r03``). Rows are in ``runs.csv``.

.. image:: lsm_quad_r03_route.png
   :width: 720
   :alt: Routed revision 03 partition at 137.5 MHz

.. image:: lsm_top_r03_route.png
   :width: 225
   :alt: Routed revision 03 top at 137.5 MHz

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, registers (revision 03)
     - Cells (revision 02)
     - Outline
   * - ``lsm_quad_r03``
     - 9,445, 1,672
     - 9,431
     - 1,242.72 x 559.44 um, the released 146 rows (sized from 205,600 um2)
   * - ``lsm_top_r03``
     - 15,098, 3,195
     - 15,110 (revision 02's reference netlist)
     - 1,512.96 x 2,793.42 um
   * - ``lsm_quad_s150_r03``
     - 9,425, 1,672
     - 9,413
     - 1,242.72 x 559.44 um (sized from 205,700 um2)
   * - ``lsm_top_s150_r03``
     - 15,064, 3,195
     - 15,073
     - 1,512.96 x 2,793.42 um

Both partitions route at 51.8% of the sizing area, inside the 51% to 53% band,
so the released rows hold and the ``frozen`` outline item passes.

Closure
-------

Every level closed in its first run on the settings of its released twin,
with S150's routing and timing ECO stages as D512 takes them (hold margin
0.05 ns on the route's extraction, and at the tops a setup margin of 0.05 ns
before the released hold step). Worst slacks of the final stage on the flow's
extraction, over every mode (``reports/6_final.*.rpt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow corner
     - Hold, fast corner
   * - r03-quad-01
     - +0.655 ns (``filled`` scan input in ``func``)
     - +0.061 ns (an SRAM's ``A_DIN``)
   * - r03-top-01
     - +0.084 ns (register bank read into ``resp_rdata``)
     - +0.113 ns
   * - s150-r03-quad-01
     - +0.018 ns (a ``read_data`` scan input in ``func``)
     - +0.053 ns (an SRAM's ``A_DIN``)
   * - s150-r03-top-01
     - +0.334 ns (register bank read)
     - +0.122 ns

The 137.5 MHz top's worst path is the register bank's read, as in revision 02's
release 1.2 layout (+0.370 ns there). The S150 partition keeps little room on a
scan input in ``func``, where the scan enable is held low, as S150's revision
02 did (+0.070 ns).
