Top checks and density
======================

The top's own checks ran on run top-16 (``make checks-top``), and each was seen
to refuse its bad input under ``tests/cases/`` (``make checks-top-bad``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What was seen
   * - TM2.bR
     - ``bad_tm2_spacing.txt``, two 18 um lines 3 um apart over 400 um
     - ``tm2: FAIL, 2 gaps under 5.0 um beside wide TopMetal2``
   * - stricter antenna deck
     - ``bad_antenna.txt``, a 0.4 um2 gate under 198 um2 of Metal1
     - seven markers, Ant.b on every layer from Metal1 up, at a ratio of
       496.2
   * - clocks across the levels
     - ``bad_level_clocks.tcl``, the clock cells inside ``u_quad3`` derated
       by 1.6
     - ``u_quad3`` at +0.485 ns from the top's mean, 1,664 flip-flops outside
       the window
   * - flat timing
     - ``bad_flat_timing.tcl``, 3 ns of setup uncertainty on ``clk_core``
     - ``flat: func slow setup -1.830 ns``

The antenna check also failed once where it could not run. Its report path was
relative, the deck resolved it against the GDS's folder and could not write
it, and the check ended with ``antenna: FAIL, the deck wrote no report``. The
path is now absolute.

On the routed top the checks gave:

.. code-block:: text

    tm2: PASS, narrowest gap beside wide TopMetal2 6.00 um, margin 1.00 um
    antenna: PASS, no marker
    check_spares: pass  328 spare cells in 41 groups, 1.78% of 18468 instances (least 1.5%)
    check_spares: pass  farthest cell from a group: edge_diode_877 at 145.3 um (most 150.0 um)
    check_decap: PASS  decap share 97.5% of the filler area (least 60.0)
    clocks: slow 9294 flip-flops, skew 0.118 ns (1.652 to 1.770), mean 1.704 ns, 0 outside 0.300 ns of the mean
    clocks: fast 9294 flip-flops, skew 0.060 ns (0.720 to 0.780), mean 0.746 ns, 0 outside 0.300 ns of the mean
    flat: func slow setup 0.922 ns (TNS 0.000), hold 0.182 ns (TNS 0.000)
    flat: func fast setup 2.466 ns (TNS 0.000), hold 0.083 ns (TNS 0.000)
    flat: shift slow setup 5.697 ns (TNS 0.000), hold 0.182 ns (TNS 0.000)

On run top-15, with the resets still timed across the clocks in scan shift,
flat timing missed setup there by 14.94 ns on the reset ports' paths into the
other clock's registers, as the top's own timing did. The shift mode now holds
both resets static, and every mode meets timing over both levels.

The spare and decap checks are the partition's own (``scripts/check_spares.py``,
``scripts/check_decap.py``), run on the top's DEF. They count spare cells
without their tie cells, which at first left the top at 1.10% with five cells
a group. Seven cells a group gave 1.56%, and eight give 1.78% with room for
the instance count to grow.

Density of the merged GDS
-------------------------

The kit's density deck (``run_drc.py --density_only``) was run on the merged,
filled GDS three times while the fill was set:

.. list-table::
   :header-rows: 1

   * - Fill of the top's own area
     - Metal2 own / die
     - Metal3 own / die
     - Faults
   * - 4 and 1 um squares 2 um apart, 1 um off metal, fixed origin
     - 22.7% / 25.7%
     - 23.6% / 28.2%
     - M2.j, M3.j, six M2Fil.h and two M3Fil.h windows
   * - 4.5, 2 and 1 um squares, 0.6 um off metal, moving origin
     - 39.8% / 31.5%
     - 37.9% / 33.1%
     - M2.j, M3.j
   * - 5, 2, 1 and 0.6 um squares 0.5 um apart, 0.45 um off metal
     - 51.1% / above 35%
     - 48.6% / above 35%
     - none

The first fill also found TopMetal2 at 74.5% of the die and dropped its
TopMetal2 fill. The trunks and the grid's via shapes carry net properties, and
shapes with different properties are not merged, so the overlaps were counted
twice. With the properties removed the trunks cover 59% and the fill takes
TopMetal2 to 66%, under the kit's 70%. The partition alone has 27.3% on
Metal2, so the die meets the kit's 35% only because the top's own area is
filled to about half.
