Hand-off reports
================

``make handoff-reports`` reads the final layouts and writes the reports below
into ``build/handoff/reports/``. The excerpts come from ``make handoff`` in the
project's tree on the layouts of runs quad-15 and top-20 (GDS ``80ccf9c6`` and
``50e25972``, by the first digits of their SHA-256), with the drop table read
from the top's sign-off run of top-20. ``make handoff-checks-bad`` shows the
abstract check, the standalone-constraints check, the density report and the
drop table each refusing a bad input under ``tests/cases/``.

Abstract
--------

``scripts/check_abstract.py`` holds the abstract against the final DEF:

::

    check_abstract: outline 1512.96 x 2793.42 um, die 1512.960 x 2793.420 um
    check_abstract: 1422 signal pins in the layout, 1424 pins in the abstract; shapes by layer: Metal2 174, Metal3 1248
    check_abstract: VDD taps on TopMetal2: x 170.04 width 32.00 south, x 710.04 width 32.00 south, x 1190.04 width 32.00 south, ...
    check_abstract: layers drawn in the layout: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    check_abstract: blocked over the whole die: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    check_abstract: note: 1434 pin shapes lie inside the obstruction of their own layer, which is not cut around them
    check_abstract: PASS (0 faults)

Every signal pin is in the abstract with the shape of the layout, on the die
edge, and each rail has its six TopMetal2 taps as pins, three at each edge.
The router's abstract writer blocks each layer in use over the whole die
without cutting the pins out. An integrator's router must therefore reach a
pin through the block's own obstruction at the edge, which the integration
guide says.

Density
-------

The kit's density deck (``run_drc.py --density_only``) on the merged, filled
GDS of the top:

::

    layer       density    min    max  verdict
    Activ        37.78%  35.00  55.00  within
    GatPoly      22.17%  15.00      -  within
    Metal1       43.25%  35.00  60.00  within
    Metal2       35.53%  35.00  60.00  within
    Metal3       37.30%  35.00  60.00  within
    Metal4       47.38%  35.00  60.00  within
    Metal5       52.91%  35.00  60.00  within
    TopMetal1    39.76%  25.00  70.00  within
    TopMetal2    66.00%  25.00  70.00  within
    7 density rules run, 0 markers

An earlier top on the same outline read 33.81% on Metal2 and failed M2.j: the
partition's fill then reached 27.2% on Metal2, and the top's own area, a third
of the die, 47.5%. The partition's denser fill (3.5, 2 and 1 um squares 0.45
um apart) takes it to 29.7%, and the die to 35.41% in the closing run and
35.53% in run top-20, whose grid no longer crosses the partitions on Metal5
(Metal5 52.91% against 53.64%).

Spare cells
-----------

``scripts/spare_report.py`` lists every spare cell with its group, cell and
place in ``spares_top.tsv`` and ``spares_quad.tsv``, and sums them up:

::

    lsm_top: 369 spare cells in 41 groups, from build/lsm_top/6_final.def
    cells: sg13g2_a21oi_1 41, sg13g2_buf_1 41, sg13g2_dfrbpq_1 41, sg13g2_inv_1 41, sg13g2_mux2_1 41, sg13g2_nand2_1 82, ...
    farthest cell from a group: edge_diode_359 at 146.0 um from group 39
    lsm_quad: 196 spare cells in 14 groups, from build/lsm_quad/6_final.def
    cells: sg13g2_a21oi_1 14, sg13g2_and2_1 14, sg13g2_buf_1 28, sg13g2_dfrbpq_1 14, sg13g2_inv_1 28, sg13g2_mux2_1 14, ...
    farthest cell from a group: port_diode_66 at 122.7 um from group 0

The partition's places are in its own coordinates. The partitions stand at
x = 30.24 um and y = 2,192.40, 1,610.28, 1,028.16 and 446.04 um, all in
orientation N.

Static drop
-----------

``scripts/ir_table.py`` takes the worst node of each rail from each level's
sign-off ``ir`` folder and fails where a folder or a rail is missing. It was
written against the folder of run top-16. The excerpt reads the partition's
folder of the clean-checkout ``make signoff`` of ``3e993c5`` and the top's of
the sign-off run of top-20:

::

    ir_table: lsm_quad   VDD       2.70 mV     0.225%   46.5 mW  27602   g_lane\[1\].u_lane.u_sram.u_memory/VDD! (939.7, 459.4)
    ir_table: lsm_quad   VSS       0.78 mV     0.065%   46.5 mW  27598   FILL_11_3/VSS (6.5, 185.2)
    ir_table: lsm_top    VDD       5.14 mV     0.428%  205.0 mW  97172   FILL_32_2525/VDD (1213.0, 165.7)
    ir_table: lsm_top    VSS       5.79 mV     0.483%  205.0 mW  97172   FILL_89_2123/VSS (1019.5, 381.8)

The figures equal the worst drops that the runs' own logs print. Both levels
stay under the specification's 0.8% a level. The closing run's top read
5.18 mV (0.432%) and 5.80 mV (0.484%), and the folder of run top-16 4.69 mV
(0.391%) and 5.67 mV (0.472%) at 188.0 mW.

Not run
-------

Each tap's own current: the drop analysis does not report it, and the
integration guide gives the rail's current shared equally over six taps. The
parasitics of each corner were not compared with the sign-off command's own
extraction.

Release 1.1
-----------

``make handoff`` in the clean checkout of commit ``5909309`` (runs quad-16 and
top-21), whose parasitics are now the flow's OpenROAD extraction, the one the
sign-off runs equal (``runs/flow_timing.rst``):

::

    density_report: Metal2       35.64%  35.00  60.00  within
    density_report: PASS, 0 layers out of limits, 0 markers
    ir_table: lsm_quad   VDD       2.70 mV     0.225%   46.5 mW  27602   g_lane\[1\].u_lane.u_sram.u_memory/VDD! (939.7, 459.4)
    ir_table: lsm_quad   VSS       0.78 mV     0.065%   46.5 mW  27598   FILL_11_3/VSS (6.5, 185.2)
    ir_table: lsm_top    VDD       5.08 mV     0.424%  204.0 mW  97445   FILL_28_2573/VDD (1236.0, 150.6)
    ir_table: lsm_top    VSS       5.75 mV     0.479%  204.0 mW  97445   FILL_39_2115/VSS (1015.4, 192.8)
    check_abstract: PASS (0 faults)

The drop table's power column is that of the drop run; the sign-off run's
power over the window is 204.5 mW.
