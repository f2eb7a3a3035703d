Release 1.4
===========

Release 1.4 is revision 02 in two speed grades: the 137.5 MHz grade of release
1.3 (``lsm_quad``, ``lsm_top`` rebuilt as release 1.2's revision 01, and
``lsm_top_eco1``), and speed grade S150 at 150 MHz (``lsm_quad_s150``,
``lsm_top_s150``), revision 02 laid out again at both levels (``s150.rst``).
The released levels' sources and scripts are locked and build to release
1.3's bytes.

The clean checkout
------------------

Commit ``a5bec76`` was cloned beside the project's lock folder, with an empty
build folder, and ``make signoff`` was run in it; ``make release`` and ``make
handoff`` then ran side by side in the same checkout. Every chain ran on four
threads.

``make signoff`` passed in 8,906 s (148 minutes). It ran the released chain
(both levels of release 1.2, their checks, the ECO of revision 02 and its
checks, then the GDS check) and, beside it, the S150 chain (both S150 levels,
their sign-off runs and every project check on their layouts), which ended
after about 100 minutes:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lsm_top_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lsm_quad_s150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top_s150: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: released levels exit 0, S150 levels exit 0, 8906 s

The released levels' GDS against release 1.3's sha256, and the bad case:

::

    build/lsm_quad/6_final.gds: OK
    build/lsm_top/6_final.gds: OK
    build/lsm_top_eco1/6_final.gds: OK
    build/released_gds_bad/lsm_quad.gds: FAILED
    check-released-gds-bad: PASS, the bad input was refused

Every project check of the released chain passed with release 1.3's figures
(``release_1_3.rst``). The project's checks of the S150 layouts:

::

    check_utilization: PASS  utilization 51.8% (band 51.0 to 53.0)
    check_decap: PASS  decap share 90.0% of the filler area (least 60.0)
    check_spares: pass  196 unused spare cells, 1.55% of 12653 instances (least 190, 1.5%)
    check_utilization: FAIL  utilization 46.4% (band 51.0 to 53.0)
    check-utilization-s150-bad: PASS, exit code 1 as expected
    tm2: PASS, narrowest gap beside wide TopMetal2 6.00 um, margin 1.00 um
    check_spares: pass  369 unused spare cells, 1.70% of 21644 instances (least 325, 1.5%)
    check_spares: pass  farthest cell from a group with an unused spare: edge_diode_359 at 146.0 um (most 150.0 um), 0 cells beyond
    check_decap: PASS  decap share 96.7% of the filler area (least 60.0)
    clocks: slow 9792 flip-flops, skew 0.200 ns (1.686 to 1.886), mean 1.782 ns, 0 outside 0.300 ns of the mean
    flat: func slow setup 0.088 ns (TNS 0.000), hold 0.225 ns (TNS 0.000)
    flat: func fast setup 1.919 ns (TNS 0.000), hold 0.056 ns (TNS 0.000)
    antenna: PASS, no marker
    flow-timing: PASS, within 0.001 ns of sign-off
    flow-timing: PASS, within 0.007 ns of sign-off
    count_cells: total 70346 (four partitions and the top)
    scan_flush: PASS, 4 chains of lsm_quad shift exactly their traced length (1 s)
    scan_flush: PASS, 20 chains of lsm_top shift exactly their traced length (4 s)
    reset_xcheck: PASS, 7 control outputs of the top level known after every reset, 1 start from X (2 s)
    reset_xcheck: PASS, 7 control outputs of the quad level known after every reset, 1 start from X (1 s)
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (17 s)
    bist_fault: PASS, 17 cases on the netlists, each flagging exactly its SRAM and clearing on the next run (24 s)
    bench_runs: PASS, 2 runs on build/lsm_top_s150/6_final.v, build/lsm_quad_s150/6_final.v (3 s)
    sram_fault_runs: PASS, 2 runs on build/lsm_top_s150/6_final.v, build/lsm_quad_s150/6_final.v

The flat lines of the other modes are the same as ``func`` (``shift`` setup
5.039 ns); the flow-timing lines are the partition's and the top's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad``
     - ``lsm_top_eco1``
     - ``lsm_quad_s150``
     - ``lsm_top_s150``
   * - Period
     - 7.2727 ns
     - 7.2727 ns
     - 6.6667 ns
     - 6.6667 ns
   * - Setup, hold slack
     - +0.656, +0.038 ns
     - +0.282, +0.087 ns
     - +0.070, +0.056 ns
     - +0.089, +0.111 ns
   * - Power over the level's window
     - 46.5 mW
     - 204.5 mW
     - 50.4 mW
     - 222.1 mW
   * - Static drop, VDD and VSS
     - 0.225%, 0.065%
     - 0.424%, 0.479%
     - 0.245%, 0.057%
     - 0.465%, 0.529%
   * - Mutants, main and control
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Line and branch coverage
     - 100%, 98.75%
     - 99.80%, 97.88%
     - 100%, 98.75%
     - 99.80%, 97.88%
   * - Synthesized cells
     - 9,427
     - 15,106
     - 9,409
     - 15,069

``lsm_top`` (revision 01) read +0.370 ns and +0.088 ns, 204.5 mW and
0.479% as in release 1.3.

GDS
---

The S150 layouts are the same DEF and GDS as those of the work tree's runs
s150-quad-04 and s150-top-02. SHA-256 of the final GDS:

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256
   * - ``lsm_quad`` (release 1.3's)
     - ``80ccf9c6e358226797e91fd7189c5431056f972e430a3ea1f3bcb89c9cf68c40``
   * - ``lsm_top`` (release 1.3's)
     - ``2ff468645e0aea534f56e984e14c5929ed15691c060a716841eaad33b8524041``
   * - ``lsm_top_eco1`` (release 1.3's)
     - ``0d3cfe85a6cdd97d63c6e789456a451c3db84680a6b14c03180f07b7140ee09e``
   * - ``lsm_quad_s150``
     - ``7f500dcb847d68cdce5e833ad60d8235aea3713579c0907d392ea666a75d0134``
   * - ``lsm_top_s150``
     - ``6195d1ffd3c175db6a2fdb0196a39169fd42573e0a65e2211aba7d944c728add``

Release bars
------------

``make release`` passed in 4,934 s, the S150 levels beside the released ones:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lsm_top_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lsm_quad_s150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top_s150: 31 passed; not applicable: frozen, rebuilt, faults
    release: released levels exit 0, S150 levels exit 0, 4934 s

Hand-off
--------

``make handoff`` passed in 661 s, beside ``make release``. It built both
grades' hand-off, each folder with its ``REVISION``:

::

    build/handoff/REVISION:     speed grade 137.5 MHz: revision 02 (ECO 1, ID 32'h4C53_4D02), the metal-only ECO of release 1.2's lsm_top
    build/handoff_s150/REVISION: speed grade S150 (150 MHz): revision 02 (ID 32'h4C53_4D02) laid out again at both levels
    (both: commit a5bec76cbd5a44bd33f618b9df668745e5c3d220)

.. list-table::
   :header-rows: 1

   * - Figure
     - 137.5 MHz
     - S150
   * - Port arcs of the views against flat timing, slow, typical, fast
     - within 10, 5, 3 ps
     - within 11, 10, 8 ps
   * - Standalone SDC against the originals, every mode and corner
     - the same
     - the same
   * - Global Metal2 density of the merged GDS
     - 35.66%
     - 35.45%
   * - Hand-off GDS (``lsm_top.gds``, SHA-256)
     - ``0d3cfe85...``, revision 02's top
     - ``6195d1ff...``, the S150 top
