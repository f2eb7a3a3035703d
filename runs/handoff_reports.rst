Hand-off reports
================

``make handoff-reports`` reads the final layouts of commit ``3bf5e00`` and
writes the reports below into ``build/handoff/reports/``. The excerpts here
come from that run. ``make handoff-checks-bad`` shows the abstract check, the
standalone-constraints check, the density report and the drop table each
refusing a bad input under ``tests/cases/``.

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

    density_report: Activ        37.79%  35.00  55.00  within
    density_report: GatPoly      22.17%  15.00      -  within
    density_report: Metal1       42.82%  35.00  60.00  within
    density_report: Metal2       34.07%  35.00  60.00  OUT OF LIMITS
    density_report: Metal3       36.46%  35.00  60.00  within
    density_report: Metal4       45.00%  35.00  60.00  within
    density_report: Metal5       50.44%  35.00  60.00  within
    density_report: TopMetal1    39.76%  25.00  70.00  within
    density_report: TopMetal2    66.00%  25.00  70.00  within
    density_report: 8 density rules run, 1 markers: M2.j 1
    density_report: FAIL, 1 layers out of limits, 1 markers

The layout misses the kit's global Metal2 minimum by 0.93 points. The physical
design guide (Top fill and GDS) gives 35.5% on Metal2 for the earlier layout of
run top-16. On this layout the fill log reads 48.3% on Metal2 in the top's own
area of 1.445 mm2, and the partition's fill log 27.2%. Why the sum fell below
35% was not investigated. The fill is the top flow's, so ``make handoff``
stops at this report until the layout meets the rule.

Spare cells
-----------

``scripts/spare_report.py`` lists every spare cell with its group, cell and
place in ``spares_top.tsv`` and ``spares_quad.tsv``, and sums them up:

::

    lsm_top: 328 spare cells in 41 groups, from build/lsm_top/6_final.def
    cells: sg13g2_a21oi_1 41, sg13g2_buf_1 41, sg13g2_dfrbpq_1 41, sg13g2_inv_1 41, sg13g2_mux2_1 41, sg13g2_nand2_1 41, ...
    farthest cell from a group: edge_diode_359 at 145.3 um from group 39
    lsm_quad: 196 spare cells in 14 groups, from build/lsm_quad/6_final.def
    cells: sg13g2_a21oi_1 14, sg13g2_and2_1 14, sg13g2_buf_1 28, sg13g2_dfrbpq_1 14, sg13g2_inv_1 28, sg13g2_mux2_1 14, ...
    farthest cell from a group: port_diode_66 at 122.7 um from group 0

The partition's places are in its own coordinates. The partitions stand at
x = 30.24 um and y = 2,192.40, 1,610.28, 1,028.16 and 446.04 um, all in
orientation N.

Static drop
-----------

``scripts/ir_table.py`` takes the worst node of each rail from each level's
sign-off ``ir`` folder and fails where a folder or a rail is missing. The
closing runs of these layouts do not exist yet, so it was run on the folders
of the sign-off runs quad-14 and top-16:

::

    ir_table: lsm_quad   VDD       0.93 mV     0.078%   42.5 mW  28536   g_lane\[0\].u_lane.decoded_fits_minus\[0\]$_DFF_PP0_/VDD (402.8, 309.5)
    ir_table: lsm_quad   VSS       0.85 mV     0.071%   42.5 mW  28532   clkbuf_leaf_12_clk_core/VSS (25.3, 193.2)
    ir_table: lsm_top    VDD       4.69 mV     0.391%  188.0 mW  97847   clkbuf_leaf_68_clk_core/VDD (1020.0, 188.5)
    ir_table: lsm_top    VSS       5.67 mV     0.472%  188.0 mW  97847   FILL_55_2128/VSS (1023.1, 252.8)

The figures equal the worst drops that the runs' own logs print (4.69 and
5.66 mV at the top). ``make handoff`` reads ``build/lsm_quad/signoff/ir`` and
``build/lsm_top/signoff/ir``, and fails until the closing runs have written
them. ``IR_QUAD`` and ``IR_TOP`` name other folders.

Not run
-------

The closing sign-off runs, and with them the drop of these layouts, each
tap's own current and ``POWER_MW``. The parasitics of each corner were not
compared with the sign-off command's own extraction.
