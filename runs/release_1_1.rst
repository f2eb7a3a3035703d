Release 1.1
===========

This record follows release 1.0 (``runs/release.rst``) to release 1.1: a
failing memory in the bench of both levels, the flow's timing after routing
brought in step with sign-off, and ``make signoff``, ``make release`` and
``make handoff`` from a clean checkout of one commit. The RTL is that of
release 1.0; no test or report gave a reason to change it.

What changed
------------

* Failing SRAMs (``runs/bench_faults.rst``). A module bound to the kit's SRAM
  model (``tb/lsm_sram_defect.sv``) gives the SRAMs of a link mask a read fault
  that ends during the run (``read0``) or a stuck cell that only a read
  without a write shows (``cell1``). The sign-off command refused it in the
  main bench (``design``: the bench reaches inside the design), so both
  configurations run it as an extra bench of two runs that together fault
  every lane position of every partition. ``make extra-bench`` runs them on
  the RTL and on both levels' synthesized and final netlists.
* The flow's timing after routing (``runs/flow_timing.rst``). The routed stages
  had timed pin loads alone, since the router's extraction reached no scene.
  Every routed stage of both levels is now extracted by OpenROAD as sign-off
  extracts it, and each mode and corner is timed in a session of its own. The
  top's hold ECO, the partition's views, the flat checks and the hand-off's
  parasitics read the same extraction. ``make flow-timing`` compares the
  stages after the ECO with each level's sign-off run and fails over 25 ps.
* New layouts. The partition's layout is that of quad-15, unchanged (run
  quad-16: new figures only). Its views now carry each corner's parasitics,
  so the top was laid out again on them (run top-21): setup +0.370 ns against
  +0.520 ns in top-20, hold +0.088 ns against +0.110 ns, 21,843 placed cells
  of its own against 21,513. The ECO found no pin within its hold margin, in
  top-20 without wire parasitics and in top-21 with them, so it changed
  nothing either time.

The clean checkout
------------------

Commit ``5909309`` was cloned beside the project's lock folder, with an empty
build folder, and ``make signoff``, ``make release`` and ``make handoff`` were
run in it one after the other on four threads, as a new user would.

``make signoff`` passed in 4,518 s (75 minutes):

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    tm2: PASS, narrowest gap beside wide TopMetal2 6.00 um, margin 1.00 um
    check_spares: pass  369 spare cells in 41 groups, 1.68% of 21973 instances (least 1.5%)
    check_spares: pass  farthest cell from a group: edge_diode_359 at 146.0 um (most 150.0 um)
    check_decap: PASS  decap share 96.8% of the filler area (least 60.0)
    clocks: slow 9792 flip-flops, skew 0.201 ns (1.686 to 1.886), mean 1.781 ns, 0 outside 0.300 ns of the mean
    clocks: fast 9792 flip-flops, skew 0.124 ns (0.741 to 0.865), mean 0.812 ns, 0 outside 0.300 ns of the mean
    flat: func slow setup 0.368 ns (TNS 0.000), hold 0.222 ns (TNS 0.000)
    flat: func fast setup 2.415 ns (TNS 0.000), hold 0.038 ns (TNS 0.000)
    antenna: PASS, no marker
    scan_flush: PASS, 20 chains of lsm_top shift exactly their traced length (2 s)
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (18 s)
    bist_fault: PASS, 17 cases on the netlists, each flagging exactly its SRAM and clearing on the next run (19 s)
    extra_bench: PASS, 2 runs on build/lsm_top/6_final.v, build/lsm_quad/6_final.v
    count_cells: total 70983 (four partitions and the top)
    flow-timing: PASS, within 0.001 ns of sign-off
    flow-timing: PASS, within 0.002 ns of sign-off

Both ``record`` checks passed (21 and 24 figures within the command's bounds
of ``runs/signoff.csv``, the top's recorded from run top-21 in the project's
tree and committed as ``65ba315``), and ``lock`` passed at both levels. The
five bad cases that ``make signoff`` runs (three of the faulty-SRAM runs, the
extra bench without its fault module, and a flow report 50 ps better than
sign-off) were refused. The flat checks' scripts changed in this release; in
the project's tree ``make check-flat-bad check-level-clocks-bad`` refused
their bad inputs on top-21. The partition's GDS equals release 1.0's byte
for byte (``80ccf9c6``), and the top's final DEF equals that of the project's
tree (``01dd6c72``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad``, quad-16
     - ``lsm_top``, top-21
     - ``lsm_top``, top-20 (release 1.0)
   * - Setup slack, every mode and corner
     - +0.656 ns
     - +0.370 ns (AHB read data)
     - +0.520 ns
   * - Hold slack, every mode and corner
     - +0.038 ns
     - +0.088 ns (``mbist_en`` in shift, fast corner)
     - +0.110 ns
   * - Power over the level's power window (typical corner)
     - 46.5 mW
     - 204.5 mW
     - 204.7 mW
   * - Static drop, VDD and VSS, limit 0.8% a level
     - 0.225%, 0.065%
     - 0.424%, 0.479%
     - 0.428%, 0.483%
   * - Cell area, wire length
     -
     - 367,077 um2, 1.987 m
     - 366,873 um2, 1.983 m
   * - Mutants, main and control draws, with the extra bench
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches, with the extra bench
     - 100%, 98.75%
     - 99.8%, 97.9%
     - 99.8%, 97.9%
   * - Gate-level runs from three random starts and all ones
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Placed cells, fill, decap and ties left out
     - 12,285
     - 21,843 of its own
     - 21,513 of its own

``make release`` in the same checkout then gave, in 2,562 s:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL lsm_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At both levels ``drc`` and ``lvs`` passed, the top's with the partition judged
as a black box by its own run. The release counts the main bench alone: the
partition catches 27 of 30 and 18 of 20 there (survivors 11, 17 and 23, and 92
and 93 of the control draw), the top 25 of 30 and 18 of 20 (survivors 6, 11,
12, 14 and 19, and 97 and 98). Mutant 14 of the top, the fail flags' clear
condition inverted in ``u_quad0.u_bist``, and mutants 17 and 93 of the
partition show only with a failing SRAM, which the extra bench gives and the
main bench can't (``runs/bench_faults.rst``). The top's release bar for
mutants is therefore not met, and release 1.1 is not signed off at the release
bars.

``make handoff`` then passed in 324 s. The views agree with flat timing over
both levels on the port arcs within 10 ps at the slow corner, 5 ps typical and
3 ps fast with the usual 5% derate (0.201, 0.124 and 0.083 ns without it), the
abstract check passed, the merged GDS passed every density rule (Metal2
35.64%), and the drop table reads 0.225% and 0.065% for the partition and
0.424% and 0.479% for the top (``runs/handoff_reports.rst``,
``runs/top_views.rst``). Every figure of the README and the integration guide
is this checkout's.

Open
----

* The top's release bar for mutants: 25 of 30 against 26, for the reason
  above. A pending row for it was not added, since the sign-off runs, which
  count the extra bench, pass it.
* The top's merged GDS differs from run to run in the date fields of its
  headers, which the GDS writer stamps.
