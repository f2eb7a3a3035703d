Release 1.2
===========

Release 1.2 closes the top's release bar for mutants, which release 1.1
missed by one (``runs/release_1_1.rst``). The RTL, the constraints and the
layouts are those of release 1.1 (runs quad-16 and top-21).

What changed
------------

* Failing SRAMs in the main bench (``runs/bench_faults.rst``). Both sign-off
  configurations name the project's SRAM model, ``tb/lsm_sram_model.sv``,
  which wraps a renamed copy of the kit's model and gives a link mask's SRAMs
  the ``read0``, ``cell0`` or ``cell1`` fault by plusarg. The two failing-SRAM
  runs moved from the extra bench into the main bench of both levels (twelve
  runs), so a release counts them. The extra bench and its bound module were
  removed, and ``make sram-fault-runs`` runs the two runs in four states on the
  RTL and on both levels' netlists.
* GDS without header dates. The top's merge and fill scripts now write no
  timestamps, as the partition's already did.
* The flow's lower output hold on ``daq_tdata[15]`` was traced to the
  router's timer, which takes the reference register's clock arrival late for
  hold (``runs/flow_timing.rst``). Nothing was changed for it.
* The extraction and scene timing scripts open with a title alone; their
  inputs are listed in *Physical design* (Timing of the routed stages).

The clean checkout
------------------

Commit ``407ec7a`` was cloned beside the project's lock folder, with an empty
build folder, and ``make signoff``, ``make release`` and ``make handoff`` were
run in it one after the other on four threads.

``make signoff`` passed in 4,199 s (70 minutes):

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults
    tm2: PASS, narrowest gap beside wide TopMetal2 6.00 um, margin 1.00 um
    check_spares: pass  369 spare cells in 41 groups, 1.68% of 21973 instances (least 1.5%)
    check_decap: PASS  decap share 96.8% of the filler area (least 60.0)
    clocks: slow 9792 flip-flops, skew 0.201 ns (1.686 to 1.886), mean 1.781 ns, 0 outside 0.300 ns of the mean
    flat: func slow setup 0.368 ns (TNS 0.000), hold 0.222 ns (TNS 0.000)
    flat: func fast setup 2.415 ns (TNS 0.000), hold 0.038 ns (TNS 0.000)
    antenna: PASS, no marker
    scan_flush: PASS, 20 chains of lsm_top shift exactly their traced length (4 s)
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (27 s)
    bist_fault: PASS, 17 cases on the netlists, each flagging exactly its SRAM and clearing on the next run (30 s)
    sram_fault_runs: PASS, 2 runs on build/lsm_top/6_final.v, build/lsm_quad/6_final.v
    sram-fault-runs-bad kit_model: PASS, exit code 1 as expected
    count_cells: total 70983 (four partitions and the top)
    flow-timing: PASS, within 0.001 ns of sign-off
    flow-timing: PASS, within 0.002 ns of sign-off

Every figure in both levels' sign-off reports equals that of release 1.1's
clean checkout, apart from the bench's simulation time (``rtl_simulation_s``,
twelve runs now against ten); the mutant counts are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad``, quad-16
     - ``lsm_top``, top-21
   * - Setup and hold slack, every mode and corner
     - +0.656 ns, +0.038 ns
     - +0.370 ns, +0.088 ns
   * - Power over the level's power window, static drop
     - 46.5 mW, 0.225%
     - 204.5 mW, 0.479%
   * - Mutants, main and control draws
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 98.75%
     - 99.8%, 97.9%
   * - Gate-level items, both netlists, every start
     - 24 of 24
     - 24 of 24
   * - Bench simulation time, twelve runs (release 1.1: ten runs and the extra bench)
     - 4.9 s (4.1 s)
     - 3.9 s (3.9 s)

``make release`` in the same checkout then passed in 2,716 s:

::

    SIGNOFF PASS lsm_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1944 s
            note: survivor 6 (all): rtl/lsm_spine.sv:72: u_spine0.sp_bist_en is never reset
            note: survivor 11 (all): rtl/lsm_sram.sv:30: u_quad1.g_lane[1].u_lane.u_sram.bist_mode stuck at 1 ...
            note: survivor 12 (all): rtl/lsm_sync.sv:14: u_ahb_regs.u_req_sync.stage1 is never reset
            note: survivor 19 (all): rtl/lsm_reset_sync.sv:14: u_ahb_reset_core_sync.stage1 stuck at 1
    SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults

The release counts the main bench alone, which now holds the failing SRAMs:
the partition catches 28 of 30 and 19 of 20, the top 26 of 30 (86.7%, bar
85%) and 18 of 20. At both levels ``drc`` and ``lvs`` passed.

``make handoff`` then passed in 329 s. The views agree with flat timing on the
port arcs within 10 ps at the slow corner, 5 ps typical and 3 ps fast, the
abstract check passed, the merged GDS passed every density rule (Metal2
35.64%), and the drop table reads 0.225% and 0.065% for the partition and
0.424% and 0.479% for the top, as in release 1.1.

GDS from two builds
-------------------

The final GDS of both levels, sha256, from this clean checkout and from the
project's work tree, whose top merge and fill stages were redone with the same
scripts:

.. list-table::
   :header-rows: 1

   * - File
     - Clean checkout of ``407ec7a``
     - Work tree
   * - ``lsm_quad/6_final.gds``
     - ``80ccf9c6e358226797e91fd7189c5431056f972e430a3ea1f3bcb89c9cf68c40``
     - ``80ccf9c6e358226797e91fd7189c5431056f972e430a3ea1f3bcb89c9cf68c40``
   * - ``lsm_top/6_1_merged.gds``
     - ``83b9cc488aa1bbfa7780351f93a644786bed0c752312fac1934ef38ad76839fa``
     - ``83b9cc488aa1bbfa7780351f93a644786bed0c752312fac1934ef38ad76839fa``
   * - ``lsm_top/6_final.gds``
     - ``2ff468645e0aea534f56e984e14c5929ed15691c060a716841eaad33b8524041``
     - ``2ff468645e0aea534f56e984e14c5929ed15691c060a716841eaad33b8524041``

The hand-off's ``lsm_top.gds`` is the same file. The partition's GDS equals
that of releases 1.0 and 1.1.

``.ci/run`` with an empty ``HOME`` on a clean checkout of ``407ec7a`` passed in
957 s.

Open
----

Nothing of this release is open. The flow's timer reads the readout ports'
output hold and setup 35 to 66 ps lower than sign-off, on the safe side, for
the reason in ``runs/flow_timing.rst``.
