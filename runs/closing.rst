Closing sign-off run
====================

``make signoff`` was run from a clean checkout of commit ``a212207`` into an
empty build folder, on four threads. It builds both levels from the RTL to
the filled GDS, runs the sign-off command on the partition and then on the
top, and then the project's own checks on the final layouts. The checkout
stood apart from the project's lock folder, so the command's ``lock`` check
had nothing to compare there and read N/A. It passes in the project's own
tree, where the lock folder is present.

Verdicts
--------

::

    SIGNOFF PASS lsm_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The layouts are those of runs quad-15 and top-17, rebuilt bit for bit: every
recorded figure of both runs equals its value in ``runs/signoff.csv`` (the
``record`` checks, 21 and 24 items). The partition's run took about 17
minutes and the top's 33, most of it the top's mutants with the extra runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad``
     - ``lsm_top``
   * - Setup slack, every mode and corner
     - +0.656 ns
     - +0.381 ns (AHB read data, ``clk_ahb``)
   * - Hold slack, every mode and corner
     - +0.038 ns
     - +0.104 ns (fast corner)
   * - Power over the level's power window (typical corner)
     - 46.5 mW over 2,792 ns
     - 204.7 mW over 2,793 ns
   * - Static drop, VDD and VSS, limit 0.8% a level
     - 0.225%, 0.065%
     - 0.432%, 0.484%
   * - Die area, goal
     - 695,227 um2, 695,300
     - 4,226,333 um2, 4,235,000
   * - Mutants, main and control draws
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20 (25 of 30 without the extra faulty-SRAM runs)
   * - Coverage, lines and branches
     - 99.3%, 97.5%
     - 99.8%, 97.9%
   * - Gate-level runs from three random starts and all ones
     - 20 of 20
     - 20 of 20

At 1.25 times the window's power, the specification's condition, the drops
scale to 0.281% in the partition and 0.540% (VDD) and 0.605% (VSS), or 0.82% and 0.69% for the two levels together at the top, 2% a rail being
the limit across both levels.

Own checks
----------

After the two sign-off runs, ``make signoff`` runs the top's own checks and
then the netlist checks. The top's checks passed: TM2.bR (narrowest gap 6.00
um beside wide TopMetal2), spares (369 in 41 groups, 1.62%, farthest cell 146.0
um), decap (96.5% of the filler area), clocks across the levels at both
corners, flat timing over both levels in every mode at both corners, and the
stricter antenna deck on the merged GDS (no marker).

The run then stopped at the four-state reset check of the partition's RTL,
after 3,993 s, with exit code 2. Every control output was known after every
reset, but the SRAM wrapper's guard assertion, which became an immediate
assertion for the RTL check, read the unknown internal reset at the first
clock edge and the simulator ended with exit code 1. Commit ``4dc579c`` holds
the design's assertions off in that bench until the first reset has cleared
the start state. It changes only ``tb/reset_xcheck_tb.sv``, which neither
sign-off run reads. The rest of ``make signoff`` (``netlist-checks``,
``bist-fault``, ``bist-fault-bad``, ``cell-counts``) was then run in the same
checkout, moved to ``4dc579c``, and passed in 62 s:

::

    scan_flush: PASS, 4 chains of lsm_quad shift exactly their traced length (1 s)
    scan_flush: PASS, 20 chains of lsm_top shift exactly their traced length (4 s)
    reset_xcheck: PASS, 7 control outputs of the top level known after every reset, 1 start from X (0 s)
    reset_xcheck: PASS, 7 control outputs of the quad level known after every reset, 1 start from X (0 s)
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (21 s)
    bist_fault: PASS, 17 cases on the RTL, each flagging exactly its SRAM and clearing on the next run (11 s)
    bist_fault: PASS, 17 cases on the netlists, each flagging exactly its SRAM and clearing on the next run (20 s)
    count_cells: total 71727 (four partitions and the top)

A single ``make signoff`` that passes from end to end on one commit has
therefore not been run: the sign-off verdicts come from ``a212207`` and the
netlist checks from ``4dc579c``, with only the reset check's bench between
them.

Release runs
------------

``signoff run --release`` on the same layouts, in the project's own tree:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run was still running when this record was written. By
then it had passed every check but two:

.. list-table::
   :header-rows: 1

   * - Check
     - Release finding
   * - ``lvs``
     - ``inside/lsm_quad``: nothing shows that the partition is clean; the
       release wants its SPICE netlist, or its GDS signed off first
   * - ``drc``
     - M5Fil.c, 5,630 markers (Metal5 filler closer than 0.42 um to Metal5,
       the first at (651.34, 448.94) um) and metal1_pin_Offgrid, 12,288
       markers; neither is judged by the sign-off runs

At a release the command does not count extra benches, so the top's mutants
read 25 of 30 there against 26. Release 1.0 is therefore not made.

Hand-off
--------

``make -k handoff`` in the same checkout, started once the top's layout was
final, built every view: the top's GDS, LEF abstract, Liberty at the slow,
typical and fast corners, the standalone constraints of the three modes, the
netlists and SPEF of both levels at each RC corner and the partition's views.
The density report of the merged GDS passes every rule, with Metal2 at 35.41%
against the kit's 35%. The drop table needs the top's sign-off folder, so it
was built after the sign-off run: 0.225% and 0.065% in the partition, 0.432% and 0.484% at the top.
