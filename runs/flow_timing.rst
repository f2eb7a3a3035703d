Flow timing after routing against sign-off
==========================================

Up to release 1.0 the routed stages of both levels timed themselves in one
session with every mode and corner, and their figures did not agree with the
sign-off runs of the same layouts. This record traces the cause on the top's
database of run top-20 and shows the flow's figures of runs quad-16 and top-21
against their sign-off runs.

Cause
-----

The same setup path of the routed top of run top-20 (``6_final.odb``), at the
slow corner in functional mode, in the flow's session and in the sign-off run
(``timing/func/slow_1p08V_125C/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - Point
     - Flow session
     - Sign-off
   * - Load on ``clk_core`` at the port
     - 0.0082 pF (pin loads alone)
     - 70.46 fF
   * - Clock at ``u_ahb_regs.access_addr[1]/CLK``
     - 1.089 ns
     - 2.075 ns
   * - Data at ``u_ahb_regs.resp_rdata[6]/D``
     - 4.282 ns
     - 8.195 ns
   * - Slack
     - +3.513 ns
     - +0.520 ns

The flow's session read no wire at all. The router's ``extract_parasitics``
hands its result to the timer only with ``-for_timing`` (the session warned
``STA-9772``: the wires have no parasitics), so every routed stage had timed
pin loads alone, and the spine's clock latency read about 1.07 ns where
sign-off reads 1.7 to 1.95 ns. Experiments on the same database, each a
session with the three modes at both corners (log lines in
``tools/log_excerpts.rst``):

.. list-table::
   :header-rows: 1

   * - Parasitics of the session
     - func_slow setup
     - mbist_slow setup
   * - The router's extraction, as the flow had it
     - 1.199 ns
     - 1.199 ns
   * - The router's extraction with ``-for_timing``
     - 0.835 ns
     - 1.200 ns (none reached this scene)
   * - The router's extraction, written and read by name into every scene
     - 0.835 ns
     - 0.835 ns
   * - The sign-off run's own parasitics, read by name into every scene
     - 0.520 ns
     - 0.520 ns
   * - OpenROAD's extraction, ``flow/extract.tcl``, read by name
     - 0.520 ns
     - 0.520 ns
   * - Sign-off
     - 0.520 ns
     - 0.520 ns

So the router's extraction, even when the timer gets it, reads this path
0.315 ns better than sign-off's, and OpenROAD's extraction with the kit's
rules, the technology LEF's cut resistances and the capacitance scaled by
1.12 at the slow and 0.88 at the fast corner equals it.

The constraints' port budgets count from the register nearest the mean clock
arrival, picked when the constraints are read and right at every corner that
is loaded then. Sign-off reads them in a session of one mode and corner with
the parasitics already read, so the flow now does the same. One endpoint was
read apart from the worst paths: the output hold of ``daq_tdata[15]`` at the
slow corner, 0.451 ns in sign-off, read 0.351 ns in the session with every
mode and corner and 0.37 ns in a session of the functional mode at the slow
corner on sign-off's own parasitics.

Release 1.2 traced it on the final top of run top-21, where it reads
0.676 ns in sign-off and 0.641 ns in the flow's session (``flow/report_scene.tcl``),
on the same layout, parasitics, load and constraints. The launch side agrees
within 0.1 ps. The difference is the capture side, the clock arrival at the
register that the output budget counts from (``-reference_pin``):

.. list-table::
   :header-rows: 1

   * - Term
     - Sign-off
     - Flow session
   * - Reference register
     - ``u_freeze_coord.accepted_count[29]``
     - ``u_drain_arb.fifo[1][32]``
   * - Clock arrival at it
     - 1.7363 ns (early)
     - 1.9194 ns (late)
   * - Reconvergence credit
     - 0
     - 0.1480 ns
   * - Hold slack
     - 0.6755 ns
     - 0.6406 ns

The router's timer takes the reference register's arrival late for a hold
check and credits only the clock path that it shares with the launching
register, where sign-off's timer takes it early. The two registers lie within
0.2 ps of the mean arrival that the constraints pick by, and with either one
sign-off reads 0.6755 ns. With the minimum output delay fixed at 1.7363 ns in
place of the reference register, both timers read 0.6755 ns. Setup on these
ports differs the same way (3.288 ns in the flow, 3.323 ns in sign-off), so
the flow is pessimistic there by 35 to 66 ps and its repair keeps margin. The
constraints and scripts are unchanged, since the cause is the timer's, and it
lies on the safe side (``tools/README.rst``).

Fix
---

* ``flow/extract.tcl`` extracts each routed stage in OpenROAD and writes the
  nominal, slow and fast SPEF (``flow/timing.mk``).
* ``flow/report_scene.tcl`` times each mode and corner of a stage in a session
  of its own, on that corner's parasitics read before the constraints
  (``make timing-quad``, ``make timing-top``).
* The top's hold ECO reads the routed stage's slow and fast parasitics by name
  into their scenes, and reads the constraints again once the scenes have them.
* The partition's views read the final layout's parasitics of their corner,
  and the flat checks read each corner's parasitics of both levels.
* ``scripts/flow_timing.py`` (``make flow-timing``, part of ``make signoff``)
  compares the stages after the ECO with each level's sign-off run and fails
  on a difference over 25 ps; ``make flow-timing-bad`` shows it refusing a
  report whose fast hold reads 0.05 ns better than sign-off.

Before
------

Release 1.0's flow reports against the sign-off runs of the same layouts
(quad-15 and top-20; setup is the worst of setup, output setup and recovery,
hold the worst of hold, output hold and removal):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - partition, func, slow
     - 0.701
     - 0.656
     - 0.196
     - 0.222
   * - partition, func, fast
     - 1.144
     - 1.124
     - 0.086
     - 0.038
   * - partition, shift, slow
     - 18.307
     - 18.190
     - 0.196
     - 0.222
   * - partition, shift, fast
     - 21.471
     - 21.451
     - 0.086
     - 0.038
   * - top, func, slow
     - 1.219
     - 0.520
     - 0.210
     - 0.363
   * - top, func, fast
     - 2.549
     - 2.438
     - 0.052
     - 0.115
   * - top, shift, slow
     - 5.923
     - 5.430
     - 0.212
     - 0.328
   * - top, shift, fast
     - 6.563
     - 6.424
     - 0.053
     - 0.110

The partition's flow did not time the mbist mode; the top's mbist figures
equalled its func ones. The partition's fast hold read 48 ps better in the flow
than in sign-off.

After
-----

The tables below are written by ``make flow-timing`` (``scripts/flow_timing.py``)
from the flow's reports and each level's sign-off run.

Partition, run quad-16, from the clean checkout of commit ``5909309``::

    Flow timing of lsm_quad against sign-off (ns); agreement asked of 5_3_eco, 6_final within 0.025

    mode  corner  check  sign-off  kind  5_2_route  5_3_eco  6_final  6_final - sign-off
    func  slow  setup  0.656  setup  0.656  0.656  0.656  -0.000
    func  slow  hold  0.222  hold  0.222  0.222  0.222  +0.000
    func  fast  setup  1.124  setup  1.124  1.124  1.124  -0.000
    func  fast  hold  0.038  hold  0.038  0.038  0.038  +0.000
    shift  slow  setup  18.190  recovery  18.194  18.189  18.189  -0.001
    shift  slow  hold  0.222  hold  0.222  0.222  0.222  +0.000
    shift  fast  setup  21.451  setup  21.451  21.451  21.451  +0.000
    shift  fast  hold  0.038  hold  0.038  0.038  0.038  +0.000
    mbist  slow  setup  0.656  setup  0.656  0.656  0.656  -0.000
    mbist  slow  hold  0.222  hold  0.222  0.222  0.222  +0.000
    mbist  fast  setup  1.124  setup  1.124  1.124  1.124  -0.000
    mbist  fast  hold  0.038  hold  0.038  0.038  0.038  +0.000

    largest difference of the compared stages: 0.001 ns

Top, run top-21, from the same checkout::

    Flow timing of lsm_top against sign-off (ns); agreement asked of 5_3_eco, 6_final within 0.025

    mode  corner  check  sign-off  kind  5_2_route  5_3_eco  6_final  6_final - sign-off
    func  slow  setup  0.370  setup  0.368  0.368  0.368  -0.002
    func  slow  hold  0.369  removal  0.368  0.368  0.368  -0.001
    func  fast  setup  2.379  recovery  2.379  2.379  2.379  -0.000
    func  fast  hold  0.107  removal  0.107  0.107  0.107  -0.000
    shift  slow  setup  5.446  setup  5.446  5.446  5.446  -0.000
    shift  slow  hold  0.325  hold  0.326  0.326  0.326  +0.001
    shift  fast  setup  6.402  setup  6.402  6.402  6.402  +0.000
    shift  fast  hold  0.088  hold  0.088  0.088  0.088  +0.000
    mbist  slow  setup  0.370  setup  0.368  0.368  0.368  -0.002
    mbist  slow  hold  0.369  removal  0.368  0.368  0.368  -0.001
    mbist  fast  setup  2.379  recovery  2.379  2.379  2.379  -0.000
    mbist  fast  hold  0.107  removal  0.107  0.107  0.107  -0.000

    largest difference of the compared stages: 0.002 ns

The flow's final figures now equal sign-off's within 2 ps in every mode at both
corners, at both levels, where release 1.0's read up to 0.70 ns better at the
top. The stage before the ECO (``5_2_route``) is shown for information; at
the top the ECO found no pin within its margin, so all three stages hold one
layout. The run table's WNS and hold from runs quad-16 and top-21 on are these
figures. The top's setup of run top-21 (+0.370 ns) is lower than top-20's
(+0.520 ns on the same measure): the top was laid out again on the partition's
new views, which carry each corner's parasitics, and its worst path is the AHB
read data (``u_ahb_regs.access_addr`` to ``u_ahb_regs.resp_rdata``), as in
top-20.
