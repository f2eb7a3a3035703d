Revision 03: layout of both levels at 137.5 MHz and at S150
===========================================================

Revision 03 (*Specification*, Revision 03) was laid out again from synthesis
in both speed grades, with the released outlines, pins and settings, in the
work tree with ``GRADE=r03`` and ``GRADE=s150_r03`` (*Physical design*, the
grades' settings in ``flow/r03/`` and ``flow/s150_r03/``). Each level's
sign-off configuration holds it to its released twin's ports, pin shapes, pin
order and outline (``[frozen]``): the 137.5 MHz partition to release 1.2's,
the 137.5 MHz top to revision 02's ECO 1 layout, and the S150 levels to
release 1.4's. make builds them again from the committed files (``make
signoff-r03``, ``make signoff-s150_r03``). Rows are in ``runs.csv``.

.. image:: lsm_quad_r03_route.png
   :width: 720
   :alt: Routed revision 03 partition at 137.5 MHz

.. image:: lsm_top_r03_route.png
   :width: 225
   :alt: Routed revision 03 top at 137.5 MHz

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, registers (revision 03)
     - Cells (revision 02)
     - Outline
   * - ``lsm_quad_r03``
     - 9,445, 1,672
     - 9,431
     - 1,242.72 x 559.44 um, the released 146 rows (sized from 205,600 um2)
   * - ``lsm_top_r03``
     - 15,098, 3,195
     - 15,110 (revision 02's reference netlist)
     - 1,512.96 x 2,793.42 um
   * - ``lsm_quad_s150_r03``
     - 9,425, 1,672
     - 9,413
     - 1,242.72 x 559.44 um (sized from 205,700 um2)
   * - ``lsm_top_s150_r03``
     - 15,064, 3,195
     - 15,073
     - 1,512.96 x 2,793.42 um

The partitions route at 52.1% (137.5 MHz) and 51.9% (S150) of the core less
the SRAMs (``check_utilization``), inside the band of 51% to 53%, so the
released rows hold and the ``frozen`` outline item passes.

Closure
-------

Every level closed in its first run on the settings of its released twin,
with S150's routing and timing ECO stages as D512 takes them (hold margin
0.05 ns on the route's extraction, and at the tops a setup margin of 0.05 ns
before the released hold step). Worst slacks of the final stage on the flow's
extraction, over every mode (``reports/6_final.*.rpt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow corner
     - Hold, fast corner
   * - r03-quad-01
     - +0.655 ns (``filled`` scan input in ``func``)
     - +0.061 ns (an SRAM's ``A_DIN``)
   * - r03-top-01
     - +0.084 ns (register bank read into ``resp_rdata``)
     - +0.113 ns
   * - s150-r03-quad-01
     - +0.018 ns (a ``read_data`` scan input in ``func``)
     - +0.053 ns (an SRAM's ``A_DIN``)
   * - s150-r03-top-01
     - +0.334 ns (register bank read)
     - +0.122 ns

The 137.5 MHz top's worst path is the register bank's read, as in revision 02's
release 1.2 layout (+0.370 ns there). The S150 partition keeps little room on a
scan input in ``func``, where the scan enable is held low, as S150's revision
02 did (+0.070 ns).

Sign-off
--------

The first sign-off run of ``lsm_quad_r03`` passed every check but ``record``,
since ``runs/signoff.csv`` held no row for a new configuration, after its
coverage check had first failed on revision 03's first bench
(``bench_lock_drop.rst``). Both partitions were then signed off with the
mended bench and ``--record``, and both tops with ``--record``. The S150 top's
run failed its mutants check alone: 25 of 30 in the main draw, under the bar
of 85%, with one window position's compare of K28.5 with positive disparity
stuck at 0 on link 10 among the survivors; the S150 partition's draw had left
the same kind of survivor with the negative form. The bench's ``comma`` run
then gained its phase of each K28.5 form alone at each window position
(``bench_single_form_commas.rst``), and all four levels were signed off again
on the same layouts, the S150 top with ``--record`` and the others against
their recorded rows:

.. code-block:: text

   SIGNOFF PASS lsm_quad_r03: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lsm_quad_s150_r03: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lsm_top_r03: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS lsm_top_s150_r03: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad_r03`` (release 1.2)
     - ``lsm_quad_s150_r03`` (release 1.4)
     - ``lsm_top_r03`` (revision 02, ECO 1)
     - ``lsm_top_s150_r03`` (release 1.4)
   * - Setup, hold (worst mode and corner)
     - +0.655 ns, +0.061 ns (+0.656, +0.038)
     - +0.018 ns, +0.053 ns (+0.070, +0.056)
     - +0.086 ns, +0.113 ns (+0.282)
     - +0.334 ns, +0.122 ns (+0.089)
   * - Power over the window, typical corner
     - 46.6 mW (46.5)
     - 50.8 mW (50.4)
     - 204.8 mW
     - 224.2 mW (222.1)
   * - Static drop, VDD and VSS
     - 0.225%, 0.050%
     - 0.245%, 0.062%
     - 0.444%, 0.483%
     - 0.472%, 0.530%
   * - Mutants, main and control draws
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Lines, branches
     - 100%, 98.77%
     - 100%, 98.77%
     - 99.80%, 97.70%
     - 99.80%, 97.70%
   * - DRC, LVS
     - clean
     - clean
     - clean (97,428 instances compared)
     - clean (97,207 instances compared)
   * - Frozen: ports, pins, pin order, outline
     - kept
     - kept
     - kept
     - kept

The partitions' main draws leave revision 02's two survivors (``read_pending``
held at 1 and the SRAM guard term), and both control draws the capture write
pointer stepping in the stop and re-arm cycles, which needs a test that the
bench does not have (*Verification*, Revision 03). The tops' draws leave
revision 02's top survivors, each listed with its reason in the verification
guide (Mutants): the spine's BIST enable and the request synchronizer's first
stage without reset, the AHB reset synchronizer's first stage stuck high, and
the SRAM wrapper's ``bist_mode``, ``bist_busy`` and guard terms.

Flow timing against sign-off (``make GRADE=r03 flow-timing``, ``make
GRADE=s150_r03 flow-timing``) agrees within 1 ps at the 137.5 MHz partition
and within 3 ps at the S150 levels. At the 137.5 MHz top it fails the
project's 25 ps bar by 17 ps: the flow's slow-corner hold is +0.355 ns at the
output ``daq_tdata[14]``, where sign-off finds every output's hold at
+0.448 ns or more and the worst hold of that corner at +0.397 ns, inside the
register bank; every other mode, corner and check agrees within 2 ps. The
cause is the timers' known difference on output ports (``flow_timing.rst``):
the router's timer takes the clock arrival at the register that the output
budget counts from late for a hold check (1.848 ns at
``u_ahb_regs.u_req_sync.stage1``) and credits only the clock path that it
shares with the launching register (0.078 ns), where sign-off's timer takes
it early with no credit. In the other tops, whose flow timing passed, the
ports' difference did not reach the compared figures; in this layout the
readout port is the flow's worst hold at the slow corner. The flow is the pessimistic side. The check stays failing and is listed
in the README.

The release bars (``signoff run ... --release``, as ``make release-r03`` and
``make release-s150_r03`` run them) passed at all four levels on the same
layouts and bench, in the work tree:

.. code-block:: text

   SIGNOFF PASS lsm_quad_r03: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lsm_top_r03: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS lsm_quad_s150_r03: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lsm_top_s150_r03: 32 passed; not applicable: rebuilt, faults

Rebuilt from a clean checkout
-----------------------------

Commit ``2096484`` was cloned into an empty build folder, and make rebuilt
each level of revision 03 in both grades and of D512: the partition to its GDS
and views (``make GRADE=... handoff-quad``), then the top to its GDS. All
twelve layouts came out with the same bytes as the work tree's, which the
sign-off runs above judged:

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.def``
     - ``6_final.gds``
     - ``6_final.v``
   * - ``lsm_quad_r03``
     - ``c3442207``
     - ``5b1114ca``
     - ``9a1f36dc``
   * - ``lsm_top_r03``
     - ``46cb4e6c``
     - ``2000b287``
     - ``25f6b973``
   * - ``lsm_quad_s150_r03``
     - ``279f108a``
     - ``c1353551``
     - ``7597e984``
   * - ``lsm_top_s150_r03``
     - ``da7fe9b6``
     - ``1f9b5bb0``
     - ``16f3ea8c``
   * - ``lsm_quad_d512``
     - ``750ff608``
     - ``1ba0026b``
     - ``e424d2aa``
   * - ``lsm_top_d512``
     - ``6c416ad2``
     - ``bd5951ab``
     - ``8e681a03``

The first eight characters of each sha256 are given. A first try made only
each partition's GDS before its top. The top then read the partition's early
views, which make took from the partition's clock tree when the routed
partition's own views did not yet exist as make started, and all three tops
came out different from their power grid on: the Metal5 straps of the top's
own grid stop where the abstract shows Metal5, and the early abstract shows
it in other places. D512's top failed at global route on that abstract
(``GRT-0232``, 845 nets across a 36 um edge beside ``u_quad2`` and
``u_quad3``).

Since commit ``76dda6b`` the top stages read the routed partition's views
unless ``EARLY_VIEWS=1`` is given, so make writes those views before it starts
the top. A clone of ``76dda6b`` into another empty build folder ran, side by
side, ``make GRADE=r03 finish-top``, ``make GRADE=d512 finish-top`` and a plain
``make``, one make each. Each routed its partition, wrote the partition's views
and only then floorplanned its top. ``lsm_quad_r03``, ``lsm_top_r03``,
``lsm_quad_d512`` and ``lsm_top_d512`` came out with the DEF, GDS and netlist
bytes in the table above, and ``lsm_quad``, ``lsm_top`` and ``lsm_top_eco1``
with the GDS bytes of release 1.4 (``sha256sum -c
flow/released_gds.sha256``: OK for those three; the S150 levels were not
built there). The three makes took 25 minutes side by side.

The same fault had reached the work tree: its ``lsm_top``, ``lsm_top_eco1``
and ``lsm_top_s150`` had been built again on the early views in an earlier
make, and their GDS no longer matched release 1.4. The revision 03 tops'
sign-off runs above held them to that ``lsm_top_eco1``. Its DEF's ``DIEAREA``
line and ``PINS`` section are the same bytes as those of the clone's, whose
GDS is release 1.4's, so the ports, pins, pin order and outline that those runs
compared are the released ones. A make in the work tree at ``76dda6b`` then
built the three tops again on the routed views, and all five released GDS
match ``flow/released_gds.sha256``.

The project's checks of the four layouts (``make GRADE=r03`` and ``make
GRADE=s150_r03`` of ``checks-quad``, ``r03-check-utilization-bad``,
``checks-top`` and ``cell-counts``):

.. list-table::
   :header-rows: 1

   * - Check
     - 137.5 MHz
     - S150
   * - Partition utilization, and ten rows more refused
     - 52.1%; 46.6% refused
     - 51.9%; refused
   * - Decap share, partition and top
     - 90.2%, 96.8%
     - 90.2%, 96.7%
   * - Spares, partition and top
     - 1.54% (122.8 um), 1.70% (146.0 um)
     - 1.55% (122.7 um), 1.69% (146.0 um)
   * - TM2.bR
     - 6.00 um
     - 6.00 um
   * - Clocks across the levels, slow and fast
     - 9,795 flip-flops, skew 0.221 and 0.118 ns, none outside the window
     - skew 0.254 and 0.127 ns, none outside
   * - Flat timing, every mode
     - setup +0.084 ns, hold +0.061 ns
     - setup +0.334 ns, hold +0.053 ns
   * - Stricter antenna deck, merged top GDS
     - no marker
     - no marker
   * - Placed cells, fill, decap and ties left out
     - 12,304 a partition, 21,520 of the top's own, 70,736 in all
     - 12,233, 21,645, 70,577 in all

The netlist checks with revision 03's bench (``make netlist-checks-r03``,
``make sram-fault-runs-r03`` and the same at S150) passed at both grades: the scan flush of all 24
chains, the four-state reset check on the RTL and the netlists, the latencies,
BIST with a faulty SRAM in 17 cases, the ``ahb``, ``refused`` and ``comma``
runs on the final netlists, and the failing-SRAM runs on the RTL and both
netlists.
