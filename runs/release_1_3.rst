Release 1.3
===========

Release 1.3 is revision 02 of the block: each link's lock flag in bit 7 of its
header beat and ``ID`` at ``32'h4C53_4D02``, made as a metal-only ECO of
release 1.2's top (``runs/eco1.rst``). Release 1.2 is revision 01 and stays
frozen: its RTL, bench, constraints, flow scripts and design descriptions are
locked, and make rebuilds its two levels from them before the ECO.

The clean checkout
------------------

Commit ``2f215a5`` was cloned beside the project's lock folder, with an empty
build folder, and ``make signoff``, ``make release`` and ``make handoff`` were
run in it one after the other on four threads.

``make signoff`` passed in 7,563 s (126 minutes). It rebuilt both levels of
release 1.2, then revision 02, and ran the sign-off command on all three:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lsm_top_eco1: 32 passed; not applicable: rebuilt, faults

The project's checks of revision 02's layout, with the patched bench where a
bench runs:

::

    tm2: PASS, narrowest gap beside wide TopMetal2 6.00 um, margin 1.00 um
    check_spares: 20 of 369 spare cells in 41 groups used, at most 39 may be
    check_spares: pass  349 unused spare cells, 1.59% of 21973 instances (least 330, 1.5%)
    check_spares: pass  farthest cell from a group with an unused spare: edge_diode_359 at 146.0 um (most 150.0 um), 0 cells beyond
    check_decap: PASS  decap share 96.8% of the filler area (least 60.0)
    clocks: slow 9792 flip-flops, skew 0.200 ns (1.687 to 1.887), mean 1.783 ns, 0 outside 0.300 ns of the mean
    flat: func slow setup 0.280 ns (TNS 0.000), hold 0.222 ns (TNS 0.000)
    flat: func fast setup 2.414 ns (TNS 0.000), hold 0.038 ns (TNS 0.000)
    metal_only: 14 of 48 layers differ, 0 of them outside the metal and via layers, 150 s
    antenna: PASS, no marker
    check-spares-eco1-bad 40 used: PASS, exit code 1 as expected
    check-metal-only-eco1-bad moved cell: PASS, exit code 1 as expected
    eco1-bench-bad header lock: PASS, exit code 1 as expected
    scan_flush: PASS, 20 chains of lsm_top shift exactly their traced length (3 s)
    reset_xcheck: PASS, 7 control outputs of the top level known after every reset, 1 start from X (1 s)
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (23 s)
    bist_fault: PASS, 17 cases on the netlists, each flagging exactly its SRAM and clearing on the next run (22 s)
    sram_fault_runs: PASS, 2 runs on build/lsm_top_eco1/6_final.v, build/lsm_quad/6_final.v
    flow-timing: PASS, within 0.002 ns of sign-off

Every check of release 1.2's two levels passed as in ``release_1_2.rst``, with
the same figures. The sign-off figures of the three configurations:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad``, quad-16
     - ``lsm_top``, top-21
     - ``lsm_top_eco1``, eco1-02
   * - Setup and hold slack, every mode and corner
     - +0.656 ns, +0.038 ns
     - +0.370 ns, +0.088 ns
     - +0.282 ns, +0.087 ns
   * - Power over the level's power window, static drop
     - 46.5 mW, 0.225%
     - 204.5 mW, 0.479%
     - 204.5 mW, 0.479%
   * - Mutants, main and control draws
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 98.75%
     - 99.8%, 97.9%
     - 99.8%, 97.9%
   * - Cells added, removed, moved, resized; nets rerouted
     -
     -
     - 0, 0, 0, 0; 213

``make release`` in the same checkout then passed in 4,763 s:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 839 s
    PASS  lvs          10 of 10 items passed, 970 s
    PASS  equiv        6 of 6 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  mutants      2 of 2 items passed, 1961 s
    SIGNOFF PASS lsm_top_eco1: 32 passed; not applicable: rebuilt, faults

Revision 02 keeps the top's six survivors of release 1.2 (``u_spine0.sp_bist_en``
never reset, the SRAM wrapper's ``bist_mode`` and ``guard`` terms, the
AHB request synchronizer's first stage never reset, the core reset
synchronizer's first stage stuck at 1, and ``bist_busy`` stuck at 0), whose
reasons stand in *Verification*; none lies in the changed logic.

``make handoff`` then passed in 305 s and built revision 02's views, as
``build/handoff/REVISION`` says (``revision 02 (ECO 1, ID 32'h4C53_4D02)``,
commit ``2f215a5``). The views agree with flat timing on the port arcs within
10 ps at the slow corner, 5 ps typical and 3 ps fast, as in release 1.2; the
abstract check passed; the merged GDS passed every density rule (Metal2
35.66%); the drop table reads 0.225% and 0.065% for the partition and 0.424%
and 0.479% for the top; and the spare report lists the 20 spares that the ECO
uses, with 349 unused.

GDS from two builds
-------------------

The final GDS, sha256, from this clean checkout and from the project's work
tree, where the same stages ran from the same sources:

.. list-table::
   :header-rows: 1

   * - File
     - Clean checkout of ``2f215a5`` and work tree
   * - ``lsm_quad/6_final.gds``
     - ``80ccf9c6e358226797e91fd7189c5431056f972e430a3ea1f3bcb89c9cf68c40``
   * - ``lsm_top/6_1_merged.gds``
     - ``83b9cc488aa1bbfa7780351f93a644786bed0c752312fac1934ef38ad76839fa``
   * - ``lsm_top/6_final.gds``
     - ``2ff468645e0aea534f56e984e14c5929ed15691c060a716841eaad33b8524041``
   * - ``lsm_top_eco1/6_1_merged.gds``
     - ``ac045a7a7807797bb36e5b3f3326e9ab666242fe728d8ddf33c1d53c65ebfb5d``
   * - ``lsm_top_eco1/6_final.gds``
     - ``0d3cfe85a6cdd97d63c6e789456a451c3db84680a6b14c03180f07b7140ee09e``

The partition and release 1.2's top are byte for byte those of release 1.2,
and the ECO's DEF is the same in both builds (sha256 ``10284a4b``), so the ECO
took the same spares in each.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean checkout of ``5d730e1``, whose
Makefile and CI script are those of ``2f215a5``, passed in 995 s
(``runs/eco1.rst``).

Open
----

Nothing of this release is open, and ``signoff/pending`` is empty. The lock
flag's path is now the top's worst setup path, +0.282 ns in sign-off against
release 1.2's worst of +0.370 ns (``runs/eco1.rst``). The flow's timer reads
the readout ports' output hold and setup 35 to 66 ps lower than sign-off, on
the safe side, for the reason in ``runs/flow_timing.rst``.

