Netlist checks
==============

The scan flush, the four-state reset check and the testbench's latency and
BIST runs were run on the stage ``6_final`` netlists of both levels that stood
in ``build/`` while main was at commit ``09a1a24``. Because ``build/`` keeps
no commit of its own, the netlists are named by their sha256 prefixes:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Written
     - sha256
   * - ``build/lsm_quad/6_final.v``
     - 14:26
     - ``026b16cca09e7c15``
   * - ``build/lsm_top/6_final.v``
     - 14:30
     - ``31891850c6c310d6``

Every run is a four-state simulation from X with the kit's cell models and
the kit's SRAM model at zero delay. ``make -f Makefile -f flow/checks.mk
netlist-checks netlist-checks-bad`` ran all of them in 37 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist or source
     - Result
   * - ``scan-flush-quad``
     - ``lsm_quad``, 4 chains of 416 flip-flops
     - PASS
   * - ``scan-flush-top``
     - ``lsm_top`` with the four partition netlists, 20 chains
     - FAIL: chains 16 to 19 (869, 869, 868 and 85 flip-flops) pass, chains 0 to 15 fail
   * - ``reset-xcheck-rtl``
     - RTL of both levels
     - PASS: 7 control outputs of the top and 7 status outputs of the partition known from the first release on
   * - ``reset-xcheck-netlist``
     - ``lsm_top`` with the partitions, and ``lsm_quad`` alone
     - PASS, the same outputs
   * - ``netlist-latency``
     - ``lsm_top`` with the partitions
     - FAIL: comma run passes with ``FIGURE link_latency_cycles 5``, windows and BIST runs fail as on the RTL

Partition chains at the top
---------------------------

The partition chains pass the flush when the partition stands alone, but
every one of them fails inside the top:

::

   scan_flush: chain 16 PASS, 64 bits out after 869 shifts
   scan_flush: chain 15 FAIL, 266 of 517 bits wrong, the first at shift 416, 0 output changes
   scan_flush: chain 0 FAIL, 275 of 517 bits wrong, the first at shift 420, 0 output changes

The cause is the partition reset. In test mode a partition takes its reset
straight from its ``sp_rst_n`` port, and the top drives that port from the
spine register ``u_spine<n>.sp_rst_n``. All four of these registers are scan
flip-flops on chain 16, so while the chains shift they take the shifted data,
every partition is reset again and again, and its chains read zero. A
diagnostic run forced the four ``sp_rst_n`` nets to the reset pin:

.. list-table::
   :header-rows: 1

   * - Run
     - Chains 0 to 15
     - Chain 16
     - Chains 17 to 19
   * - As built
     - FAIL, outputs never change
     - PASS
     - PASS
   * - ``sp_rst_n`` forced to ``rst_core_n``
     - PASS
     - FAIL (it holds the four forced registers)
     - PASS

The fix belongs in the RTL: in test mode the top must drive each partition's
``sp_rst_n`` from ``rst_core_n``, for example through a multiplexer on
``test_mode`` after the spine register. Until then ``scan-flush-top`` fails.

One reset alone from X
----------------------

The reset check starts with both resets asserted on a design whose registers
are all unknown, as at power-up, and pulses each reset alone and both together
after that. A trial with ``--start core`` pulsed ``rst_core_n`` alone first,
with ``rst_ahb_n`` never asserted. The RTL then passes, but in the netlist
``daq_tvalid``, ``daq_tlast``, ``mbist_done`` and ``mbist_fail`` become
unknown 87 to 167 ns after the release (in 1,160 of 1,527 samples for
``daq_tvalid``):

::

   reset_xcheck: mbist_done unknown at 167.3 ns, after rst_core_n alone from X
   reset_xcheck: daq_tvalid unknown at 225.4 ns, after rst_core_n alone from X

The unknown state of the AHB slave reaches the core registers through the
bridge. The netlist shows it, while an unknown condition in the RTL takes the
``else`` branch and hides it. The specification does not say what a power-up
with one reset alone must do, so this start is not part of
``reset-xcheck``. With ``--start ahb`` both the RTL and the netlist pass.

Windows and BIST runs
---------------------

With the bench's seed 1, the windows and BIST runs fail on the netlists and
on the RTL alike, with the same first error:

::

   netlist_latency: run windows on the RTL: BENCH FAIL (6 errors) ERROR cycle 37: link 5: dec_valid high with no comma since the core reset
   netlist_latency: run windows: FIGURE freeze_latency_cycles 4
   netlist_latency: run windows: FAIL, BENCH FAIL (6 errors) (3 s)

This is a fault of the bench at commit ``0443344`` in this simulator, not of
the netlist. The workload, trigger, reset and AHB runs fail on the RTL at the
same cycle with seed 1, and the windows run passes on the RTL with seeds 2 to
5. The same netlists pass every latency and BIST run with another seed, and
with the bench of the commit before it:

.. list-table::
   :header-rows: 1

   * - Bench
     - Seed
     - comma
     - windows
     - bist
   * - ``0443344``
     - 1
     - PASS, link latency 5
     - FAIL, freeze latency 4
     - FAIL, freeze latency 4
   * - ``0443344``
     - 2
     - PASS, link latency 5
     - PASS, freeze latency 4
     - PASS, freeze latency 4
   * - ``78884cd``
     - 1
     - PASS, link latency 5
     - PASS, freeze latency 4
     - PASS, freeze latency 4

In each passing BIST run the bench started the BIST twice, once by
``mbist_en`` during capture and once by register while an event drains, and
found it done without a fail on any of the 16 SRAMs.

Bad inputs
----------

``make netlist-checks-bad`` runs each check on a bad input and passes only
where the check ends with the expected code (1 for a fault found, 2 for a
check that could not run) and reports the expected cause. Every case below
ended as expected.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Report
   * - Scan flush
     - partition netlist with the SCD pin of a chain 0 flip-flop tied low
     - chain does not trace back to a scan input, exit 1
   * - Scan flush
     - partition netlist with the SCD pins of two neighbours swapped
     - one scan flip-flop lies on no chain, exit 1
   * - Scan flush
     - partition netlist with the SCE pin of a chain 0 flip-flop tied low
     - chain 0 fails in simulation, exit 1
   * - Scan flush
     - partition netlist with the test enable of a clock gate tied low
     - chains 0 and 1 fail in simulation, exit 1
   * - Scan flush
     - missing netlist, synthesized netlist without scan, cell model that does not compile
     - exit 2 each
   * - Reset check
     - RTL copy with the reset of ``mbist_done`` removed
     - ``mbist_done`` unknown from the first release, exit 1
   * - Reset check
     - RTL copy with the reset of the partition's ``sp_bist_fail`` removed
     - ``sp_bist_fail`` unknown from the first release, exit 1
   * - Latency runs
     - partition netlist with link 0's raw word one cycle late
     - comma run fails, exit 1
   * - Latency runs
     - partition netlist with link 0's freeze and stop one cycle late
     - ``freeze_latency_cycles 5``, exit 1
   * - BIST run
     - SRAM model with read bit 5 stuck low
     - ``mbist_fail set``, exit 1
   * - Reset check, latency runs
     - missing netlist
     - exit 2 each

Not run
-------

The top's flush with the partitions as black boxes was not run, since their
netlists exist. No run started from a random state instead of X, and none
used cell models built from the Liberty files. Every run is at zero delay, so
none of them checks timing. The capture cycle of scan (scan enable low with
test mode high) is not exercised by the flush.

Rerun on the frozen RTL
-----------------------

After the RTL changes of commits ``3d86a87`` (the first comma window after
reset, and the partitions' reset in scan test) and ``1e35479`` (the top's
clock gates open during reset), ``make netlist-checks`` ran again on the final
netlists of runs quad-14 and top-16 (sha256 ``8dd66cf1e747012b`` for the
partition and ``2062bcc470bf459d`` for the top), with main at ``0848e0e``.
Every check passed:

.. code-block:: text

    scan_flush: PASS, 20 chains of lsm_top shift exactly their traced length (3 s)
    reset_xcheck: PASS, 7 control outputs of the top level known after every reset, 1 start from X (2 s)
    reset_xcheck: PASS, 7 control outputs of the quad level known after every reset, 1 start from X (0 s)
    netlist_latency: run comma: FIGURE link_latency_cycles 5
    netlist_latency: run windows: FIGURE freeze_latency_cycles 4
    netlist_latency: run bist: FIGURE freeze_latency_cycles 4
    netlist_latency: PASS, runs comma, windows, bist pass on the netlists with the specification's latencies (17 s)

So both latencies hold and memory BIST passes on the final netlists, and the
partitions' chains now shift through the top. The bad cases were not rerun.
