Runs
====

``runs.csv`` has one row for each run of the layout flow that decided
something. WNS and TNS are setup slacks at the slow corner (1.08 V, 125 C) in
functional mode, with ideal clocks, 5% derates early and late and 220 ps of
setup uncertainty, on wires estimated from the placement. Hold is the worst
hold slack at the same corner before any hold repair, with ideal clocks and
50 ps of uncertainty; it is repaired once the clock tree is built.
From run quad-08 on, the clock tree is built: WNS and TNS are then read with
propagated clocks, after repair, and hold is the worst hold slack over the
slow and the fast corner in the functional and shift modes, after repair. From
run quad-10 on, the figures of a routed layout are read on its extracted
parasitics. Overflow is that of a global route and the DRC count that of the
router's checker. From runs quad-16 and top-21 on, the routed figures are read
on OpenROAD's extraction of each corner, each mode and corner timed in a
session of its own, and WNS, TNS and hold are the worst of every path group:
they equal the sign-off run's figures of the same layout within 2 ps
(``flow_timing.rst``). Before those runs the routed stages timed pin loads
alone, and their figures were optimistic.
Area is the area of all cells and SRAMs from ``report_design_area``.
An empty field was not measured in that run.

Each run that changed the flow has a record here:

.. list-table::
   :header-rows: 1

   * - Record
     - Subject
   * - ``quad_scan_chains.rst``
     - open scan inputs and the scan ports' timing in functional mode
   * - ``quad_growth.rst``
     - placed utilization over the target, and the growth factor
   * - ``quad_grid.rst``
     - Metal5 straps that blocked the rails' vias
   * - ``quad_signoff_views.rst``
     - the early sign-off and the kit views it reads
   * - ``quad_equivalence.rst``
     - the equivalence proof of the placed netlist
   * - ``ci_checks.rst``
     - the CI flow's checks, each seen to fail on a bad input
   * - ``quad_clock_tree.rst``
     - scan paths in the timing scenes, SRAM clocks behind the gates, estimates
       against extraction
   * - ``quad_routing.rst``
     - decap before detailed routing, decap share, metal fill and density
   * - ``quad_signoff.rst``
     - the full sign-off run of the routed partition

   * - ``top_route.rst``
     - the top's tree and routing: scan-shift setup left out of the repair,
       hold at the partitions' inputs, routing over the partitions, decap share
   * - ``top_checks.rst``
     - the top's own checks, each seen to fail on a bad input, and the
       density of the merged GDS
   * - ``top_signoff.rst``
     - the full sign-off run of the routed top
   * - ``synthesis.rst``
     - the first synthesis counts and the number of trigger units
   * - ``netlist_checks.rst``
     - the scan flush, the four-state reset check, the latencies and BIST on
       the final netlists
   * - ``flow_timing.rst``
     - the flow's timing after routing against sign-off: the cause of the
       difference and the fix
   * - ``bench_faults.rst``
     - failing SRAMs in the bench, and the survivors of both levels before
       and after
   * - ``top_views.rst``
     - the top's Liberty views and standalone constraints against flat timing
       and the original constraints
   * - ``handoff_reports.rst``
     - the abstract, density, spare-cell and drop reports of the hand-off
   * - ``closure.rst``
     - the RTL check, the 52% outline, eight trigger units, the power window,
       the gate-level runs, the Metal2 density and the mutants
   * - ``closing.rst``
     - the closing ``make signoff`` from a clean checkout, and the first
       release runs
   * - ``release.rst``
     - release 1.0: the grid cut off the partitions, the held trees of the
       constant ports, the sign-off, own checks, hand-off and release runs of
       top-20, and the repeat from a clean checkout of the release commit
   * - ``release_1_1.rst``
     - release 1.1: failing SRAMs in an extra bench, the flow's timing on
       OpenROAD's extraction, and the clean-checkout runs of ``5909309``
   * - ``release_1_2.rst``
     - release 1.2: failing SRAMs through the SRAM's own model in the main
       bench, GDS without dates, and the clean-checkout runs of ``407ec7a``
   * - ``eco1.rst``
     - revision 02 as a metal-only ECO of the top: spares used, nets routed
       again, the changed endpoints, the frozen check and the XOR
   * - ``release_1_3.rst``
     - release 1.3 (revision 02): the clean-checkout runs of all three
       configurations
   * - ``s150.rst``
     - speed grade S150: synthesis, the partition's and the top's runs with
       their worst paths, and why each S150 stage or setting differs
   * - ``release_1_4.rst``
     - release 1.4 (revision 02 in two grades): the clean-checkout runs of
       all five configurations
   * - ``release_1_5.rst``
     - release 1.5: the first clean-checkout ``make signoff`` of all seven
       configurations, and what is left to run
   * - ``d512.rst``
     - derivative D512: synthesis, the read path's clock schedule, the
       partitions' clock lead at the top, and each run with its cause,
       revision 03's runs among them
   * - ``r03.rst``
     - revision 03 in both speed grades: synthesis, floorplan, closure and
       the sign-off runs of the four levels
   * - ``bench_lock_drop.rst``
     - revision 03's bench: the reset run that met the model's early drop
       of lock, and the model mended
   * - ``bench_single_form_commas.rst``
     - revision 03's bench: the comma run's phase of each K28.5 form alone at
       each window position, the model's disparity at a relock, the bad cases
   * - ``fill_rules.rst``
     - the tops' metal fill by the kit's filler rules and the TopMetal2
       slits in the supply taps: the faults found, the mend, the sign-off
       decks on the new GDS

``lsm_top_route.png`` shows the routed top of run top-21, made by ``make
image-route-top``: the four partitions, the spine's wires up the east side and
the south strip's wires, on Metal2 to Metal5.

``lsm_quad_route.png`` shows the routed partition of run quad-15, made by
``make image-route-quad``: the four SRAMs, the routing in the corridor between
them and the TopMetal1 supply straps upright.

``lsm_top_eco1_area.png`` shows the nets that the ECO of run eco1-02 routed
again, over the south strip and the lower spine, with every other signal wire
left out, made by ``make image-route-eco1``.

``lsm_quad_s150_route.png`` and ``lsm_top_s150_route.png`` show the routed
S150 partition of run s150-quad-04 and the routed S150 top of run
s150-top-02, made by ``make GRADE=s150 image-route-quad`` and ``make
GRADE=s150 image-route-top``.

``lsm_quad_d512_route.png`` and ``lsm_top_d512_route.png`` show the routed
D512 partition of run d512-quad-04 and the routed D512 top of run
d512-top-04, made by ``make GRADE=d512 image-route-quad`` and ``make
GRADE=d512 image-route-top``. ``lsm_quad_r03_route.png``,
``lsm_top_r03_route.png``, ``lsm_quad_s150_r03_route.png`` and
``lsm_top_s150_r03_route.png`` show revision 03's routed levels of runs
r03-quad-01, r03-top-01, s150-r03-quad-01 and s150-r03-top-01, made the same
way with ``GRADE=r03`` and ``GRADE=s150_r03``.
