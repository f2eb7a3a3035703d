Top fill by the filler rules and TopMetal2 slits
================================================

The six tops' final GDS (``lsm_top``, ``lsm_top_eco1``, ``lsm_top_s150``,
``lsm_top_r03``, ``lsm_top_s150_r03``, ``lsm_top_d512``) broke rules of the
kit's extra deck that their sign-off runs did not run: each top configuration
left the extra rules out, and a release of over 10,000 cells leaves them out
too. This record holds what was found, the mend (*Physical design*, Top fill
and GDS) and the runs on the mended GDS. All runs are of the work tree, built
from an empty build folder at commit ``9c83d1a`` and then at the commits named.

What the kit's decks found
--------------------------

A cut of ``lsm_top_r03``'s GDS, 0 to 600 um by 0 to 350 um (the die's
south-west corner), went through the kit's ``run_drc.py`` with both decks and
without density (346 s). Counting only markers more than 10 um inside the cut's
two cut edges:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers in the cut
     - Cause
   * - M1Fil.a1 to M5Fil.a1, least filler width 1 um
     - 5,160, 33,398, 28,986, 26,144, 29,758
     - the released fill step's 0.6 and 0.45 um squares
   * - M1Fil.b to M5Fil.b, least filler spacing 0.42 um
     - 1, 43, 25, 4, 1
     - squares of two passes of the step's moving-origin fill, as close as
       0.03 um (Metal4 at 426.8, 345.9 um)
   * - Slt.c.TM2, TopMetal2 over 30 um wide without a slit
     - 1, at 154.04 to 186.04 um by 0 to 38.58 um
     - the VDD supply tap, 32 um wide and 38.58 um deep

The other markers of that cut lay on the cut's edges or on the die's west edge,
where the cut takes off the part of the row cells' NWell and pSD that stands
0.24 um past the die edge at x = 0; the sign-off runs, which read the whole
GDS, pass those rules. Over each whole die, KLayout's width and space checks
on the five metal fill layers (datatype 22) of the top cell gave:

.. list-table::
   :header-rows: 1

   * - Top
     - GDS before (sha256)
     - Width edge pairs under 1 um
     - Space edge pairs under 0.42 um
   * - ``lsm_top``
     - ``2ff46864`` (release 1.4)
     - 755,872
     - 387
   * - ``lsm_top_eco1``
     - ``0d3cfe85`` (release 1.4)
     - 759,704
     - 388
   * - ``lsm_top_s150``
     - ``6195d1ff`` (release 1.4)
     - 767,024
     - 355
   * - ``lsm_top_r03``
     - ``2000b287``
     - 769,384
     - 367
   * - ``lsm_top_s150_r03``
     - ``1f9b5bb0``
     - 766,872
     - 379
   * - ``lsm_top_d512``
     - ``bd5951ab``
     - 838,446
     - 356

Activ, GatPoly, TopMetal1 and TopMetal2 fill had no width or space fault.

The mend
--------

``flow/top_fill.py`` is a released, locked script, so it runs unchanged and
writes ``6_2_filled.gds`` (still release 1.4's bytes for the released tops:
``2ff46864`` and ``6195d1ff``). A new step, ``flow/top_fill_rules.py``, takes
its Metal1 to Metal5 fill out, fills those layers again with 5 um tiles cut to
the free room and opened by a 1 um square, and cuts four slits into each VDD
tap. For ECO 1 the step runs between the fill and the step that keeps release
1.2's front-end fill. The step takes 70 to 170 s a top.

.. list-table::
   :header-rows: 1

   * - Top
     - Pieces left out, Metal1 to Metal5
     - Metal2, top's own area
     - Metal2, die
     - GDS after (sha256)
   * - ``lsm_top``
     - 1, 642, 189, 138, 30
     - 52.2%
     - 37.0%
     - ``cd63f845``
   * - ``lsm_top_eco1``
     - 0, 652, 185, 139, 30
     - 52.3%
     - 37.0%
     - ``be0e9bb1``
   * - ``lsm_top_s150``
     - 0, 668, 207, 119, 35
     - 51.8%
     - 36.8%
     - ``373a6336``
   * - ``lsm_top_r03``
     - 0, 689, 237, 137, 52
     - 52.7%
     - 37.1%
     - ``5100b7e4``
   * - ``lsm_top_s150_r03``
     - 1, 645, 211, 158, 51
     - 52.6%
     - 37.2%
     - ``535312c3``
   * - ``lsm_top_d512``
     - 2, 742, 189, 154, 31
     - 55.7%
     - 39.0%
     - ``4d714e1b``

The released squares gave 48.1% of the top's own area and 35.5% of the die on
Metal2 at ``lsm_top_r03``. Over the die, ``lsm_top`` now reads 43.4%, 37.0%,
38.2%, 48.9% and 54.3% on Metal1 to Metal5, under the kit's 60% and over its
35%. The same width and space checks find no fault on any of the six new GDS.
Each top has 24 slits, four in each of its six VDD taps, and no TopMetal2 left
in which a 30 um square fits. Running the step twice on ``lsm_top`` gave the
same bytes.

``scripts/gds_layer_diff.py`` compares two GDS cell by cell and layer by layer.
Against the GDS before, each new GDS differs in its top cell on Metal1 to
Metal5 fill (8/22, 10/22, 30/22, 50/22, 67/22) and on the TopMetal2 slit layer
(134/24, 0 shapes against 24) alone; every other cell and layer, and the DEF,
netlists and parasitics, are unchanged. The partitions' GDS are unchanged.

The same cut of the new ``lsm_top_r03`` GDS, flattened, through both decks
(328 s) left no marker of a filler or slit rule; the remaining markers were
those at x = 0 above. ``make check-fill-slits-bad`` covers the six VDD taps of
``lsm_top`` with TopVia2, leaving no room for a slit, and the step refuses it:

::

    fill_rules: TopMetal2 stays wider than 30 um without a slit at (154.04,0;1206.04,2793.42) um
    check-fill-slits-bad: PASS, the bad input was refused

Sign-off's decks on the new GDS
-------------------------------

From commit ``645bbef`` the top configurations run the extra rules. Each
partition's ``drc`` and ``lvs`` checks ran first (``signoff run ... --only
drc,lvs``), since each top takes its partition's report; the partitions run
the extra rules by default. Then the six tops' ``drc`` (main rules, extra
rules and density) and ``lvs`` ran on the final GDS above, six side by side on
two threads each. The machine's 47 GB did not hold six: the kernel killed the
``lsm_top_eco1`` run's KLayout and the ``lsm_top_d512`` run, and those two ran
again, two side by side on four threads. Each report names the GDS it read by
its sha256, the same as in the table above.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``drc``
     - ``lvs``
   * - ``lsm_quad``, ``lsm_quad_r03``, ``lsm_quad_s150``,
       ``lsm_quad_s150_r03``, ``lsm_quad_d512``
     - pass, 862 rules, 406 to 560 s
     - pass, 10 of 10 items, 158 to 271 s
   * - ``lsm_top``
     - pass, 862 rules and density, 1,936 s
     - pass, 917 s
   * - ``lsm_top_eco1``
     - pass, 862 rules and density, 1,223 s
     - pass, 693 s
   * - ``lsm_top_s150``
     - pass, 862 rules and density, 1,925 s
     - pass, 1,031 s
   * - ``lsm_top_r03``
     - pass, 862 rules and density, 1,939 s
     - pass, 903 s
   * - ``lsm_top_s150_r03``
     - pass, 862 rules and density, 1,925 s
     - pass, 891 s
   * - ``lsm_top_d512``
     - pass, 862 rules and density, 1,590 s
     - pass, 1,369 s

Each top's ``drc`` check also holds the GDS to the database (no wire missing,
no cell differing). Its report ends, for example:

::

    PASS  lvs          10 of 10 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1939 s
    SIGNOFF PARTIAL lsm_top_r03 (not signed off): 2 passed; not run: lock, design, ...

Revision 02's metal-only comparison against release 1.2's top
(``make check-metal-only-eco1``), both with the new fill and slits, still
lists 14 metal and via layers and nothing else, and finds the slit layer the
same on both (169 s):

::

    metal_only: same     134/24 TopMetal2.slit, 1 s
    metal_only: 14 of 49 layers differ, 0 of them outside the metal and via layers, 169 s

What was not run
----------------

The tops' whole sign-off runs (``signoff run`` without ``--only``), the
release bars and ``make signoff`` did not run on the new GDS. Their other
checks read the DEF, netlists, parasitics and benches, which did not change,
but the tops' SIGNOFF PASS rows in ``signoff.csv`` are of the GDS before.
