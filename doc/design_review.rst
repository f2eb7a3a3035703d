Design review
=============

The plan was reviewed against the requirements before design work began, in
three independent readings (ordinary operation; limits, errors and mode
changes; budgets), and later in a second reading of the plan. Each finding
below gives the failing case, its severity, the fix, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the offset taken from the current word, a link locked at offset 0
       shows 4 cycles of latency and one at offset 17 shows 5.
     - serious
     - The offset is the start position inside the previous raw word, so
       every offset gives 5 cycles. No register may be added on the path.
     - bench ``comma`` (all 40 offsets, every link); latencies in netlist
       simulation
   * - R2
     - A trigger during a drain freezes only the links already re-armed, and
       one just after re-arm or reset reads words of an older event.
     - serious
     - A trigger is accepted only when all 16 links capture and each has
       written ``pre`` words since reset or re-arm; refusals are counted.
     - bench ``refused``
   * - R3
     - "Frozen" meant both the freeze point and the stop, nothing carried the
       post-trigger count or the stop to the links, and the SRAM gate could
       close during post-trigger writes.
     - serious
     - Three capture states; freeze and stop strobes on one pipeline; the
       link header carries the freeze point; re-arm is a read command; the
       gate and the arbiter key on ``stopped``.
     - bench ``windows``; link header check in every event
   * - R4
     - BIST start and end collide with capture writes, breaking the SRAM's
       rule of no access in the cycle before and after ``A_BIST_EN``
       changes. A stopped link's gated clock would also stop March C-.
     - serious
     - The BIST controller stops capture first; ``lsm_sram`` sequences
       ``A_BIST_EN`` with guard cycles and asserts the rule; the SRAM gate is
       open during BIST.
     - bench ``bist``; assertion in ``lsm_sram``
   * - R5
     - The AHB bridge's halves were cleared by different resets, so a core
       reset alone replays the last write, and an AHB reset tears one.
     - serious
     - Each reset reaches the other domain through its own synchronizer and
       clears both halves; held address and data stay until acknowledged;
       accesses during or outstanding at a core reset get ERROR.
     - bench ``ahb``, ``reset``
   * - R6
     - The latency goals read only the workload's run, so a 6-cycle latency
       elsewhere would pass.
     - minor
     - The goals bound the largest figure over all runs and the spread
       between largest and smallest.
     - sign-off goals on ``link_latency_cycles`` and
       ``freeze_latency_cycles``
   * - R7
     - A core reset in mid-drain ends the packet without TLAST.
     - minor
     - Every event ends in a trailer beat with TLAST, and a reset marker with
       TLAST is the first beat after every core reset.
     - bench ``reset``
   * - R8
     - The drain target had no start point, and from the trigger the
       post-trigger window alone passes 6,200 cycles.
     - minor
     - Counted from the event's first TVALID to its trailer handshake.
     - bench ``workload``, figure ``drain_cycles``
   * - R9
     - A partition alone cannot pass the kit's density deck, which needs
       TopMetal2 that only the top may use.
     - serious
     - Density is judged on the top's merged GDS; each partition fills its
       own layers and the top fills TopMetal2 over everything.
     - kit density deck on the merged top GDS (top checks record); top
       sign-off ``drc`` with density
   * - R10
     - A corridor sized from synthesis area at 52% ends near 64% after scan,
       the tree, repair, hold cells and spares.
     - serious
     - Utilization is measured on the routed partition with every cell but
       fill and decap, and the corridor is sized from the routed cell area of
       an earlier layout at 52%.
     - floorplan check in CI; own utilization script on the routed partition,
       51% to 53% (52.0%, runs quad-15 and quad-16, one layout)
   * - R11
     - SRAM input hold is up to 0.85 ns at the slow corner, and the SRAM's own
       gated branch clocks it early.
     - minor
     - Hold repaired at both corners; the SRAM branch balanced with its
       launching registers.
     - sign-off ``slack`` hold at both corners (+0.038 ns, runs quad-15 and quad-16)
   * - R12
     - The south strip would be 61 to 70% dense at 8 trigger units and full
       at 16, with 200 um of the outline unexplained.
     - minor
     - South strip of about 380 um; the register bank may move into the
       spine's south end; outline about 1,580 x 3,540 um.
     - placement of the top with eight trigger units: the strip is 45.2%
       full at global placement (run top-17)
   * - R13
     - TopMetal1 bars at the die ends would short to the other rail's straps,
       and the spine and west margin had no trunks or grid.
     - minor
     - Dedicated power bands hold only the bars; trunks cover the spine,
       strip and west margin, whose own grids stop at the bands.
     - sign-off ``grid``, ``ir``, ``drc``; own TM2.bR script (6.00 um, run
       top-16)
   * - R14
     - The locked cell counts are twice the estimates, so a partition of
       45,000 cells would pass the size check.
     - minor
     - None. The count is a ceiling. The floorplan at 52% holds the size, and
       a count far off the estimate is corrected in the planned size.
     - first synthesis count against the estimates (``runs/``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A second trigger a few cycles after an accepted one finds every link
       still reporting ``capturing`` and filled. Its freeze overwrites the
       first one's freeze point, and the first stop ends the window early.
     - serious
     - The coordinator holds an event-in-progress flag from acceptance to the
       trailer handshake and refuses triggers meanwhile.
     - bench ``refused``
   * - S2
     - BIST started during a drain overwrites the waiting links' SRAMs, and
       the arbiter sends March patterns as link data in a well-formed event.
     - serious
     - A BIST request refuses new triggers and waits until the accepted event
       has drained; after BIST, the controller re-arms every link without an
       event.
     - bench ``bist``
   * - S3
     - One bit error turns D12.5 into K28.5. If the offset follows every
       comma, the link slips by one symbol with no code error. If it never
       moves, a real slip is never recovered.
     - serious
     - K28.5 marks symbol 0 only. A locked link moves its offset only after
       three comma windows in a row at one new position and none at the old.
     - bench ``code``
   * - S4
     - After a core reset cuts an event, DAQ cannot tell the next event's
       header from payload, which can hold any value.
     - minor
     - Every event ends in a trailer beat with TLAST, and every core reset is
       followed by a single reset marker beat with TLAST.
     - bench ``reset``
   * - S5
     - With ``post`` of 0 the stop strobe meets a link still in
       ``capturing``, where it was undefined, so the link captures forever.
     - serious
     - Freeze and stop in one cycle record the freeze point and go straight
       to ``stopped``.
     - bench ``windows`` (``pre`` 256, ``post`` 0)

ECO 1 review
------------

The plan for revision 02 (*Physical design*, Revision 02) was read against
the requirements and the frozen design's RTL, flow and records before the
change was made. Four faults were found, and the plan was corrected before
work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The flag was meant to mark windows of links that were not locked, but
       it is taken at the header. Link 15's header is beat 5,779 of a full
       event, so a link that drops lock before its trigger and relocks
       reads 1, and one that loses its fibre long after its window reads 0.
     - serious
     - The flag is the lock state at the header, and *Interface* says that it
       is not a window flag and why. A window flag needs 16 sticky registers
       on the clock tree, over the spare budget, and waits for a base-layer
       revision.
     - bench ``code`` of revision 02 (a link unlocked at its header, lock
       changes around the headers judged by the stated window);
       ``make eco1-bench-bad``
   * - E2
     - The new ID puts logic ahead of ``resp_rdata[1:0]``, whose address
       decode the top's worst setup path shares (+0.370 ns). One spare
       ``mux2`` costs about 0.4 ns with derates, before its wire.
     - serious
     - Both changed paths are budgeted. The endpoints' release slack is read
       first, and the ID term joins bit 1 at the read NAND's input with the
       most slack, not at the register.
     - sign-off ``slack`` of ``lsm_top_eco1``; the changed endpoints before
       and after in ``runs/eco1.rst``
   * - E3
     - CI held revision 02's bench to no coverage or mutant bar, and adding
       them to the release's CI would take it to about 29 minutes.
     - minor
     - CI runs revision 02's coverage and mutants and drops the frozen top's,
       which its locked RTL and bench cannot move; ``make signoff`` still
       runs both.
     - CI time in ``runs/eco1.rst``
   * - E4
     - The spare check counted every spare, used or not, and failed any spare
       input off its tie net, so it failed on revision 02 and would have
       passed 40 used (329 unused, 1.497%).
     - minor
     - A spare is used once any input has left its tie net, at least 330 stay
       unused, and the reach counts only groups with unused spares.
     - ``make check-spares-eco1`` on revision 02, ``make
       check-spares-eco1-bad`` (40 used, and a whole group used)

Speed grade S150 review
-----------------------

The plan for speed grade S150 (*Physical design*, Speed grade S150) and its
limits were read against the requirements before the S150 layouts were made.
Four faults were found, and the plan and limits were corrected before work
began. The same reading noted that the kit's Liberty gives up to 1.08 ns of
SRAM input hold at the slow corner, against the 0.85 ns of R11; the repair
works from the Liberty, so nothing fails on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first S150 limits scaled the port budgets with the period (timing
       word 4.0 to 3.67 ns, raw links 3.3 to 3.03 ns). A timing-word path
       closed at 2.75 ns inside the monitor would pass S150 sign-off and fail
       by 0.30 ns against a neighbour that still drives 4.0 ns after the
       clock, since the neighbours' delays do not shrink with the monitor's
       period.
     - serious
     - The S150 limits keep the specification's budgets in ns (3.3, 4.0,
       3.6, 2.9 and 3.6 ns), the S150 mode files source the released budget
       files unchanged, and every port path is closed with the full 0.61 ns
       less.
     - sign-off ``slack`` and port budgets of ``lsm_top_s150`` in every mode;
       flat timing across the S150 levels in every mode (``make
       GRADE=s150 check-flat``)
   * - G2
     - The plan had the released levels' mode files and flow settings
       rewritten to serve both grades, which the requirements forbid for a
       design under ECO; nothing in CI would see it, and a byte-for-byte
       rebuild also depends on the thread count.
     - serious
     - Release 1.2's constraints, flow scripts, synthesis script and hooks
       and ECO 1's scripts are locked. S150 has its own mode files, settings
       and, where a stage differs, stage scripts (``flow/s150/``), which run
       the released stage scripts with S150's settings laid over the
       released ones. The released levels build at their pinned thread
       count, and their final GDS is compared with the recorded sha256:
       the partitions' are release 1.3's and 1.4's bytes, and the tops'
       those of the filler-rule fill step, whose GDS differ from release
       1.4's on the metal fill and TopMetal2 slit layers alone
       (``runs/fill_rules.rst``).
     - the lock check in CI and in every sign-off run; ``make
       check-released-gds`` in ``make signoff``, and ``make
       check-released-gds-bad`` (one byte changed, refused)
   * - G3
     - CI would run ``--early`` only on the S150 partition, so an S150 top
       mode file that left the crossing bound at 7.0 ns (over the locked
       6.5 ns) would pass CI and fail hours later; a second partition flow
       would push CI well past 20 minutes.
     - minor
     - CI runs ``--early`` on every level, on the synthesized netlist where
       it places nothing, and its partition flow is the S150 partition's; the
       lock and the GDS check hold the released one.
     - the ``--early`` lines and the time in CI's record
       (``runs/ci_checks.rst``); a probe copy of the S150 crossing file at
       7.0 ns was refused by ``--early`` on the synthesized S150 top
       (``sdc``: set_max_delay 7, at most 6.5, in every mode)
   * - G4
     - The S150 limits carry no outline goal, so a partition with ten extra
       rows (about 46,600 um2, 46% utilization) would pass every locked S150
       limit.
     - minor
     - The project's utilization check (51% to 53%) runs on the S150
       partition in ``make signoff``, the S150 limits carry both outlines as
       goals (695,300 and 4,235,000 um2, the outlines that release 1.4
       derived), and the physical design guide derives both S150 outlines.
     - ``make GRADE=s150 checks-quad`` (51.8%); ``make
       check-utilization-s150-bad`` (the S150 partition ten rows taller,
       46.4%, refused); sign-off goal ``die_area_um2``


Derivative D512 review
----------------------

The plan for derivative D512 (*Physical design*, Derivative D512) and its
limits were read against the requirements, the released RTL and records and
the kit's SRAM views, and cases were worked through the deeper buffer before
the D512 sources were written. Four faults were found, and the plan and limits
were corrected before work began. Figures that were wrong but harmless were
corrected too: the 512x64's clock to ``A_DOUT`` is 6.31 to 6.73 ns at the slow
corner, ``A_MEN``, ``A_WEN`` and ``A_REN`` have positive setup constraints (up
to +0.97 ns) with more than 3 ns of margin, and ``A_ADDR`` hold reaches
1.38 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan widened ``WINDOW``, the headers and the addresses but not the
       pre-trigger fill path: ``sp_pre`` stayed 9 bits and ``lsm_capture``'s
       count stopped at 256. With ``WINDOW`` 300/100 ``FILLED`` never sets and
       every trigger is refused. With 512/0 ``sp_pre`` carries 0, the link
       reads filled one cycle after re-arm, and a trigger just after link 15
       re-arms freezes about 511 words of the previous event. A bench that
       waits ``pre`` + 20 cycles before each trigger passes both.
     - serious
     - The fill count and ``sp_pre`` are 10 bits and count to 512
       (``d512/rtl.patch``).
     - bench run ``refused``: ``pre`` 300 with ``post`` 0 accepted exactly at
       the fill edge plus 2, ``pre`` 512 with ``post`` 0 refused right after
       link 15's re-arm and accepted first at the fill edge plus 2; run
       ``windows``: 512/0 and 0/512. Both fail on a copy with a 9-bit count
       (*Verification*, Derivative D512)
   * - H2
     - The read path was put at +0.1 ns with equal clocks and closed by
       0.4 ns of skew on the capture side. From revision 02's record and the
       512x64's extra 1.16 ns with OCV it is -0.05 to -0.12 ns, and skew built
       by delay in front of the 1,024 capture flip-flops puts them 0.31 to
       0.36 ns after the mean, outside the 0.30 ns clock window.
     - serious
     - The skew is split: the SRAMs' clock pins hang on their gate's output
       and come early, and the read_data flip-flops stay on the gate's branch
       and come late, each side inside the window
       (``flow/d512/quad_cts.tcl``). The top's tree allows for the view's
       insertion delay, which is that of the late flip-flops
       (``flow/d512/top_cts.tcl``).
     - the tree stage's report ``4_cts_read_path.rpt``; sign-off setup from
       ``A_DOUT`` to ``read_data`` at the slow corner; ``make GRADE=d512
       check-level-clocks`` at both corners (*Physical design*, Derivative
       D512)
   * - H3
     - CI had no coverage or mutants for D512's patched RTL and bench; with
       every configuration's bench, coverage and mutants kept, CI would take
       about 3,500 s.
     - minor
     - CI runs D512's coverage and mutants at both levels; the bench,
       coverage and mutants of configurations whose RTL and bench are locked
       leave CI, and ``make signoff`` keeps them.
     - CI's time on an idle machine, 959 s (``runs/ci_checks.rst``)
   * - H4
     - The partition's scan and test budgets of 5.6 ns assumed at most about
       3.3 mm of top wire. In the D512 top ``u_quad0``'s scan pins are about
       3.8 mm from the south scan pins, which costs 0.39 to 0.52 ns more,
       against the 0.46 ns that the released top keeps on ``scan_out``.
     - minor
     - The D512 partition's scan and test budgets are 6.1 ns, derived from
       the D512 top's distances (``constraints/d512/quad_test.sdc``).
     - flat timing across the D512 levels in ``func`` at the slow corner
       (``make GRADE=d512 check-flat``), on ``u_quad0``'s scan ports

Revision 03 faults
------------------

Three faults were found in the RTL that every product of revision 02 shares,
after derivative D512 had been laid out. Revision 03 mends them (*Specification*,
Revision 03).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - ``filled`` was registered on the free-running clock from the count
       that a re-arm clears at the same edge, so a re-armed link reported
       capturing and filled for one cycle with no word written. With
       ``WINDOW`` 2/0, a unit that requests in every cycle and ``daq_tready``
       high in 80% of the cycles, a trigger was accepted after one word on
       link 15 within the first 400 events, at both depths.
     - major
     - At a re-arm ``filled`` takes ``pre == 0``, the cleared count's result.
     - the ``refused`` run's 400 events with a request in every cycle,
       judged from F and S; ``make eco2-bench-bad`` (revision 02 refused)
   * - J2
     - The AHB reset cleared the core half of the bridge asynchronously, and
       ``access``, ``access_addr`` and ``access_wdata`` feed the data and
       enable pins of bank, coordinator and trigger-unit registers that only
       the core reset clears. A reset in the cycle of a write could leave a
       register with some bits new and some old, or metastable.
     - major
     - Each reset clears only its own half of the bridge. The core half sees
       the AHB reset through the synchronizer ``ahb_up`` and withdraws its
       access at its clock edge. The request takes one stage more than the
       flag, and the held request is not cleared by the AHB reset.
     - ``make check-rdc-eco2`` and ``make check-rdc-d512``; ``make
       check-rdc-bad`` (revision 02 refused); the ``ahb`` and ``reset`` runs
   * - J3
     - ``core_rst_ahb_n``, a reset synchronizer's output, drove the AHB state
       machine's next state, ``bad_transfer`` and ``held_wdata``'s enable,
       and cleared ``req_toggle`` and the acknowledge synchronizer that feed
       the state machine. A core reset just before a ``clk_ahb`` edge could
       end a waiting transfer with OKAY and stale data, a one-cycle ERROR or
       an unused state.
     - major
     - The AHB half sees the core reset through the synchronizer ``core_up``,
       withdraws its request synchronously and answers the two-cycle ERROR.
       The acknowledge takes one stage more than the flag, and the response
       is not cleared by the core reset.
     - the same checks; the ``ahb`` run's core reset in every cycle of a
       write
