Release 1.5
===========

Release 1.5 is to be revision 02 in two grades (the 137.5 MHz grade of release
1.3 and speed grade S150 of release 1.4) and derivative D512 (``d512.rst``),
all seven configurations signed off from one clean checkout by ``make
signoff``, ``make release`` and ``make handoff`` at one commit. This record
holds the first clean-checkout run. It is not yet the release: the release bars
and the hand-off have not run from a clean checkout, and the D512 chain of the
first ``make signoff`` was killed, so release 1.4 stays the latest release.

First clean checkout: commit 5c8a42f
------------------------------------

Commit ``5c8a42f`` was cloned beside the project's lock folder, with an empty
build folder, and ``make signoff`` was run in it. Its three chains (released,
S150 and D512) ran side by side, each on four threads.

The D512 chain stopped at the D512 top's sign-off run, which the kernel killed
for lack of memory about 25 minutes in (``make[2]: *** [flow/top.mk:232:
signoff-top] Killed``). At that time the released and S150 tops' sign-off
runs, and a fourth sign-off run in the work tree (the D512 top's release bars,
also killed), ran beside it on the machine's 47 GB. The released and S150
chains went on. Once the S150 chain had ended, ``make signoff-d512`` was run
again in the same checkout, alone beside the released chain, to finish D512.
From commit ``bd5072e`` on, ``make signoff`` and ``make release`` run the S150
and then the D512 levels in one chain beside the released one, as release 1.4
ran two chains.

``make signoff`` ended after 8,499 s (142 minutes) with the released and S150
chains passing and the D512 chain failing on the killed run:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lsm_top_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS lsm_quad_s150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top_s150: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lsm_quad_d512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: released levels exit 0, S150 levels exit 0, D512 levels exit 2, released GDS exit 0, 8499 s

The five released GDS kept their bytes, and the check refused a copy with one
byte changed:

::

    build/lsm_quad/6_final.gds: OK
    build/lsm_top/6_final.gds: OK
    build/lsm_top_eco1/6_final.gds: OK
    build/lsm_quad_s150/6_final.gds: OK
    build/lsm_top_s150/6_final.gds: OK
    build/released_gds_bad/lsm_quad.gds: FAILED
    check-released-gds-bad: PASS, the bad input was refused

Every project check of the released and S150 chains passed with release 1.4's
figures (``release_1_4.rst``). ``make signoff-d512``, run again in the same
checkout, passed in 4,663 s. It ran the partition's sign-off run again, the
top's, and every project check of the D512 layouts:

::

    SIGNOFF PASS lsm_quad_d512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top_d512: 31 passed; not applicable: frozen, rebuilt, faults
    check_utilization: PASS  utilization 51.9% (band 51.0 to 53.0)
    check_utilization: FAIL  utilization 45.2% (band 51.0 to 53.0)
    check-utilization-d512-bad: PASS, exit code 1 as expected
    check_spares: pass  252 unused spare cells, 1.87% of 13512 instances (least 203, 1.5%)
    check_spares: pass  432 unused spare cells, 1.95% of 22153 instances (least 333, 1.5%)
    tm2: PASS, narrowest gap beside wide TopMetal2 6.00 um, margin 1.00 um
    clocks: slow 10151 flip-flops, skew 0.350 ns (2.057 to 2.407), mean 2.188 ns, 0 outside 0.300 ns of the mean
    clocks: fast 10151 flip-flops, skew 0.172 ns (0.909 to 1.081), mean 0.978 ns, 0 outside 0.300 ns of the mean
    flat: func slow setup 0.215 ns (TNS 0.000), hold 0.234 ns (TNS 0.000)
    flat: func fast setup 2.240 ns (TNS 0.000), hold 0.053 ns (TNS 0.000)
    flat: func slow setup through u_quad0/scan_in* 0.995 ns, scan_in[2] to u_quad0/u_readout.command_type[1]$_DFF_PP0_/SCD
    flat: func slow setup through u_quad0/scan_out* 1.171 ns, u_quad0/u_bist.bist_value$_DFF_PP0_/Q to scan_out[1]
    antenna: PASS, no marker
    flow-timing: PASS, within 0.000 ns of sign-off
    flow-timing: PASS, within 0.003 ns of sign-off
    count_cells: total 73439 (four partitions and the top)
    scan_flush: PASS, 20 chains of lsm_top_d512 shift exactly their traced length (4 s)
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (49 s)
    bist_fault: PASS, 17 cases on the netlists, each flagging exactly its SRAM and clearing on the next run (45 s)

The reset check, the change runs and the failing-SRAM runs passed on the D512
netlists, and all 22 bad cases of ``flow/d512_checks.mk`` were refused. The D512
GDS of the clean checkout equal the work tree's: partition ``8c62298a...``, top
``49bf60b7...`` (sha256). Their figures are those of ``d512.rst``.

Not yet run from a clean checkout: ``make release`` and ``make handoff``, and
``make signoff`` of the two-chain Makefile.
