Speed grade S150: layout of both levels at 150 MHz
==================================================

Speed grade S150 is revision 02 laid out again for a 6.6667 ns core clock
(*Physical design*, Speed grade S150). The runs below were made in the work
tree with ``GRADE=s150``, on the flow of commit ``f2c9e42``; make builds them
again from the committed files (``make signoff-s150``), and the clean checkout
of release 1.4 repeats them (``release_1_4.rst``). Rows are in ``runs.csv``.

.. image:: lsm_quad_s150_route.png
   :width: 720
   :alt: Routed S150 partition

.. image:: lsm_top_s150_route.png
   :width: 225
   :alt: Routed S150 top

Both levels keep the released outlines: the partition's rows follow from its
own routed cells at 52% and come to the released 146 rows, and the top's
height follows from the partition's.

Synthesis
---------

Both levels were synthesized by the release's script with the S150 mode
files, so for 6.6667 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (137.5 MHz)
     - Cells (S150)
     - Estimated slack at 6.6667 ns
   * - ``lsm_quad``
     - 9,431
     - 9,413
     - +0.19 ns
   * - ``lsm_top``
     - 15,110 (revision 02's reference netlist)
     - 15,073
     - +0.03 ns

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Run
     - Change
     - Worst paths
     - Outcome
   * - s150-quad-01
     - none: the released flow with the S150 mode files
     - setup +0.069 ns, ``scan_in[0]`` to the ``SCD`` of its first
       flip-flop in ``func``; hold -0.001 ns at the fast corner,
       ``dec_data[13]`` into an SRAM's ``A_DIN[13]``
     - hold at the SRAMs' data inputs was +0.100 ns at global route and
       lost 0.101 ns on the extracted route (the release lost 0.062 ns)
   * - s150-quad-02
     - hold margin 0.15 ns at the tree and at global route (a setting)
     - the route left one Metal1 spacing violation between the output of
       ``mux4_1`` ``_13231_`` and VSS, beside ``nand4_1`` ``_12848_``;
       three rounds of rerouting kept it, and the finish stage stopped
     - the pin cannot be reached cleanly beside its neighbour: a stage
       script of S150's own spreads such cells
   * - s150-quad-03
     - S150's routing ECO: leftover violations' cells padded by a site,
       placed again and their 12 nets routed again
     - 0 violations; hold +0.036 ns; setup -0.026 ns, ``scan_in[1]`` to its
       first flip-flop in ``func``
     - the larger margin lengthened the hold delay cells on the scan inputs,
       whose functional-mode paths carry the test ports' 5.6 ns budget
   * - s150-quad-04
     - released hold margin of 0.1 ns; S150's routing ECO times the route on
       its extraction in every mode at both corners and repairs hold within
       0.05 ns before the antenna and violation rounds
     - hold -0.001 ns before the ECO, +0.056 ns after (73 nets changed and
       routed again, 0 violations); setup +0.070 ns, unchanged
     - the S150 partition; its DEF is the same in the clean checkout

Worst paths of s150-quad-04 on the route's extraction, slow corner, ``func``:
``scan_in[0]`` to its first flip-flop +0.070 ns, the last flip-flop of chain 0
to ``scan_out[0]`` +0.140 ns, and between registers an SRAM's read data into
its register +0.489 ns. Routed cells 205,706 um2 at 51.8% utilization.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Run
     - Change
     - Worst paths
     - Outcome
   * - s150-top-01
     - none: the released top flow with the S150 mode files, on
       s150-quad-04's views
     - after placement -0.352 ns (scan ports with ideal clocks); after the
       tree +0.475 ns and at global route +0.499 ns by the router's
       estimates; on the route's extraction -0.122 ns, TNS -0.164 ns:
       ``access_addr[1]`` to ``resp_rdata[20]``, where ``a21oi_1`` and
       ``o21ai_1`` of the read multiplexer drive 87 and 77 fF (1.03 and
       1.15 ns)
     - the estimates undercount these wires; setup is repaired on the
       extraction
   * - s150-top-02
     - S150's timing ECO: setup repaired on the route's extraction with a
       0.05 ns margin, then the released hold step
     - 2 endpoints repaired by sizing up 3 gates, 39 nets routed again,
       0 violations; setup +0.088 ns (``resp_rdata[20]``), hold +0.107 ns
     - the S150 top

Flat timing across the S150 levels (``make GRADE=s150 check-flat``), every
mode on each corner's extraction of both levels: setup +0.088 ns, hold
+0.056 ns. Clocks across the levels (``check-level-clocks``): the top's
registers at 1.840 ns on average at the slow corner, the partitions' at
0.051 to 0.114 ns before them.
