Release 1.0
===========

This record follows the closing run (``runs/closing.rst``) to release 1.0:
the top's release findings, the layout changes that they led to, the sign-off
and release runs of the new top, and the repeat of ``make signoff`` and ``make
handoff`` from a clean checkout of the release commit.

The release findings of the closing layouts
-------------------------------------------

The top's release run on the closing layouts (runs quad-15 and top-17) read
the partition flat, because the copy of the partition's sign-off report in
the project's tree was of an earlier partition GDS. Read flat, the merged GDS
broke two rules that the sign-off runs, which judge the partition as a black
box, do not see:

* M5Fil.c, 5,630 markers. The top's grid generator cut its Metal5 straps only
  where the partition's abstract shows Metal5 at their height; elsewhere the
  2 um straps ran across the partition, 0.01 um from its Metal5 fill. A scan
  of the merged GDS found 66 pieces of the top's Metal5 inside the
  partitions, touching 17,846 fill squares and within 0.42 um of 5,630 more.
* metal1_pin_Offgrid, 12,288 markers: 768 in each SRAM. The kit's SRAM layout
  holds 513 Metal1 pin shapes off the 5 nm grid; inside the partition the
  command judges the SRAM as the kit's black box, and read flat at the top it
  does not.

With the partition's report of the same GDS, the top's run judges the
partition as a black box whose drc and lvs passed, which answers the second
finding and the release's ``lvs`` item. The first is a fault of the top's
layout: commit ``3e993c5`` cuts every supply shape of the top below
TopMetal1 back to 2 um off each partition (run top-18). The scan of the new
merged GDS finds no top Metal5 within 0.42 um of the partitions' fill, and
``drc`` and ``lvs`` of the new top passed.

A clean run that failed
-----------------------

``make signoff`` from a clean checkout of ``3e993c5`` gave:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 11 pins over; worst u_quad0/test_mode 2.909 ns (at most 2.507)
    FAIL  record       21 of 24 items passed
    SIGNOFF FAIL lsm_top (not signed off): 29 passed; failed: electrical, record

The checkout stood beside the project's lock folder, so ``lock`` passed in it.
``record`` failed because the new layout moved the recorded figures (setup
slack +0.657 ns against +0.381 ns); it is renewed below. The slew fault came
from the timing repair after the clock tree: it removed 1,514 buffers, among
them the ``test_mode`` tree that placement had built, since a net that case
analysis holds constant is not timed. The flow's reports did not show it for
the same reason.

Turning the removal off (run top-19) left an ``inv_1`` driving the
partitions' ``test_mode`` pins, 2.87 ns of slew, and a 70-buffer chain that
carried the core reset up the spine and missed recovery in flat timing by
0.196 ns. Holding the constant nets as well stopped the repair from sizing the
reset's test-mode multiplexer, which hangs on the ``test_mode`` net: the
global route read -1.666 ns, and the run was stopped there. The flow now holds
only the buffers and inverters of the ``scan_en``, ``test_mode`` and
``mbist_en`` trees through the repair, after making each that drives a
partition pin the strongest of its kind (five cells), and leaves buffer
removal on (run top-20, commit ``be28b83``). The repair then removes 997 other
buffers; with the case analysis lifted no pin breaks a slew or capacitance
limit (``test_mode`` 0.20 to 0.43 ns at the partitions), and flat timing
across both levels reads setup +0.835 ns and hold +0.086 ns.

Sign-off of run top-20
----------------------

``signoff run signoff/lsm_top.toml --record`` in the project's tree at commit
``be28b83``, with the copy of the partition's report of the same GDS:

::

    SIGNOFF PASS lsm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It wrote the top's figures to ``runs/signoff.csv`` (commit ``81cb51d``). The
partition's run is that of the clean checkout of ``3e993c5`` above, whose
layout is run quad-15, unchanged since the closing run (GDS ``80ccf9c6``, by
the first digits of its SHA-256).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad``
     - ``lsm_top``, top-20
     - ``lsm_top``, closing run (top-17)
   * - Setup slack, every mode and corner
     - +0.656 ns
     - +0.520 ns (AHB read data, ``clk_ahb``)
     - +0.381 ns
   * - Hold slack, every mode and corner
     - +0.038 ns
     - +0.110 ns (fast corner)
     - +0.104 ns
   * - Power over the level's power window (typical corner)
     - 46.5 mW
     - 204.7 mW
     - 204.7 mW
   * - Static drop, VDD and VSS, limit 0.8% a level
     - 0.225%, 0.065%
     - 0.428%, 0.483%
     - 0.432%, 0.484%
   * - Cell area, wire length
     -
     - 366,873 um2, 1.983 m
     - 375,619 um2, 2.061 m
   * - Mutants, main and control draws
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20 (25 of 30 by the main bench alone)
     - the same
   * - Coverage, lines and branches
     - 99.3%, 97.5%
     - 99.8%, 97.9%
     - the same
   * - Gate-level runs from three random starts and all ones
     - 20 of 20
     - 20 of 20
     - 20 of 20

Own checks
----------

``make checks-top netlist-checks bist-fault bist-fault-bad cell-counts`` on
the layouts of top-20 and quad-15 passed in 827 s: TM2.bR (narrowest gap
6.00 um), spares (369 in 41 groups, 1.70% of 21,643 instances, farthest cell
146.0 um), decap (96.8% of the filler area), clocks across the levels at both
corners (slow: skew 0.201 ns over 9,792 flip-flops, partitions 0.084 to
0.105 ns ahead of the top; fast: skew 0.085 ns), flat timing over both levels in every mode at both
corners (setup +0.835 ns, hold +0.086 ns), the stricter antenna deck on the
merged GDS (no marker), the scan flush of all 20 chains, the four-state reset
check of both levels, the latencies and BIST on the final netlists, and the
faulty-SRAM BIST runs with their bad cases refused. ``count_cells`` reads
12,285 cells a partition, 21,513 of the top's own and 70,653 in all.

Hand-off
--------

``make handoff`` in the project's tree built every view and report on these
layouts in 346 s, the drop table reading the top's run above. The Liberty
views agree with flat timing over both levels on the port arcs within 6 ps at
the slow corner, 4 ps typical and 3 ps fast once the usual 5% derate is
applied; without it the output arcs read up to 0.200 ns short at the slow
corner. The merged GDS passes every density rule, Metal2 at 35.53%
(``runs/handoff_reports.rst``).

A weakness of the flow found here
---------------------------------

The flow's timing reports after routing read the slow corner's clock latency
at the spine as about 1.07 ns, where sign-off and flat timing read 1.7 to
1.95 ns, and so judged the reset chain of run top-19 1.04 ns positive where
flat timing read 0.196 ns negative. The routed stages time all three modes at
both corners in one session, which the sign-off command's guide warns mixes
the corners' delays. The flow's post-route figures in ``runs/runs.csv`` are
therefore not a judge of setup at the top; the sign-off run and the flat check
are. The stages were not changed for this release.

Release runs
------------

``signoff run --release`` of both levels in the project's tree at commit
``81cb51d``, on the layouts of quad-15 and top-20, the top with the copy of
the partition's sign-off report of the same GDS:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL lsm_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At the top, ``drc`` and ``lvs`` passed with the partition judged as a black
box by its own run, and the kit's extra rules were left out, as the command
does at a release of over 10,000 cells. The partition took 17 minutes and the
top 35.

The release counts the main bench alone. Its survivors in the main draw are
mutants 6, 11, 12 and 19, which change no port (*Verification*, Mutants), and
mutant 14, ``'!bist_select_last'`` inverted in the fail flags of
``u_quad0.u_bist``: the flags then clear in every cycle of a BIST run instead
of at its start, which shows only when an SRAM fails. The extra faulty-SRAM
runs catch it in the sign-off run, and the main bench can't, since no port
makes the kit's SRAM model fail. The release bar for mutants at the top is
therefore not met, and release 1.0 is not signed off at the release bars.

The release commit from a clean checkout
----------------------------------------

Release 1.0 is commit ``3526592``. ``make signoff`` and then ``make handoff``
were run from a clean checkout of it into an empty build folder, beside the
project's lock folder, on four threads, as a new user would. Both passed, in
82 minutes together:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    tm2: PASS, narrowest gap beside wide TopMetal2 6.00 um, margin 1.00 um
    check_spares: pass  369 spare cells in 41 groups, 1.70% of 21643 instances (least 1.5%)
    check_spares: pass  farthest cell from a group: edge_diode_359 at 146.0 um (most 150.0 um)
    check_decap: PASS  decap share 96.8% of the filler area (least 60.0)
    clocks: slow 9792 flip-flops, skew 0.201 ns (1.647 to 1.848), mean 1.729 ns, 0 outside 0.300 ns of the mean
    flat: func slow setup 0.835 ns (TNS 0.000), hold 0.196 ns (TNS 0.000)
    flat: func fast setup 2.474 ns (TNS 0.000), hold 0.086 ns (TNS 0.000)
    antenna: PASS, no marker
    scan_flush: PASS, 20 chains of lsm_top shift exactly their traced length (3 s)
    reset_xcheck: PASS, 7 control outputs of the top level known after every reset, 1 start from X (0 s)
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (28 s)
    bist_fault: PASS, 17 cases on the netlists, each flagging exactly its SRAM and clearing on the next run (25 s)
    count_cells: total 70653 (four partitions and the top)

Both ``record`` checks passed, 21 and 24
figures within the command's bounds of ``runs/signoff.csv``, and ``lock``
passed at both levels. Every figure of the README equals the clean run's:
setup +0.656 and +0.520 ns, hold +0.038 and +0.110 ns, 46.5 and 204.7 mW,
drops 0.225% and 0.065%, 0.428% and 0.483%, mutants 27 and 26 of 30 and 18 of
20 at each level, coverage 99.3% and 97.5%, 99.8% and 97.9%, 12,285, 21,513
and 70,653 placed cells, and every hand-off figure of the integration guide
and ``runs/handoff_reports.rst`` (clock arrivals, port arcs within 6, 4 and
3 ps, Metal2 at 35.53%, the drop table, the spare reports, the abstract check).

The partition's GDS and every layout database, netlist and DEF of the top
equal those of the project's tree byte for byte. The top's merged GDS differs
in 1,440 bytes, all in the date fields of its library and cell headers, which
the GDS writer stamps with the time of the run (``3917eaf9`` here against
``50e25972``). The release runs were not repeated in this checkout.
