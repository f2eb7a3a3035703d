Derivative D512: layout of both levels with 512-word buffers
============================================================

Derivative D512 is revision 03 with a 512-word buffer on every link, on the
512x64 SRAM, at 137.5 MHz (*Physical design*, Derivative D512). Runs 01 to 03
of each level were made on revision 02's sources and run 04 on revision 03's
(`Revision 03`_). The runs were made in the work tree with ``GRADE=d512``;
make builds the last of them again from the committed files (``make
signoff-d512``). Rows are in ``runs.csv``.

.. image:: lsm_quad_d512_route.png
   :width: 720
   :alt: Routed D512 partition

.. image:: lsm_top_d512_route.png
   :width: 225
   :alt: Routed D512 top

Synthesis
---------

Both levels were synthesized by the release's script at 7.2727 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (revision 02)
     - Cells (D512)
     - Estimated slack
   * - ``lsm_quad_d512``
     - 9,431
     - 9,690 (1,756 flip-flops)
     - +0.08 ns, on the read path from ``A_DOUT``
   * - ``lsm_top_d512``
     - 15,110
     - 15,110 (3,212 flip-flops)
     - +0.04 ns, on the drain arbiter's ``fmt_left``

The partition gains the 16 read_data flip-flops of each link's upper bits and
a bit on every address, pointer and window count.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Result
     - Cause and next step
   * - d512-quad-01
     - outline from an estimate of 214,000 um2: 167 rows, 1,618.56 x
       638.82 um; placed with ideal clocks the read path misses by 0.050 ns
       (``A_DOUT`` to ``read_data[63]``), and every other path is met; the
       tree stage hangs the SRAMs on their gates and gives them one buffer
       (0.21 to 0.28 ns before the mean) and the read_data flip-flops of one
       lane a buffer a round to 0.2 ns after it; routed at 52.0% (215,930
       um2), setup +0.094 ns (``scan_in[3]`` to ``bx[8]``), hold +0.050 ns
     - the routed cells size the outline
   * - d512-quad-02
     - outline from the routed 215,900 um2: the same 167 rows and the same
       layout; the stage's report of the read path corrected
     - the top's clock check found the read_data flip-flops too late
       (d512-top-02)
   * - d512-quad-03
     - the SRAMs take 0.25 ns and the read_data flip-flops 0.12 ns of the
       skew; no lane needs a read_data buffer; routed at 51.9%
       (215,357 um2), setup +0.111 ns (``scan_in`` to a read_data
       flip-flop's scan input), hold +0.053 ns
     - SIGNOFF PASS, 29 checks (``signoff/lsm_quad_d512.toml``)

Read path of run d512-quad-03 at the tree stage, against the partition's
flip-flop mean at the slow corner, and at sign-off on the final layout:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``A_CLK``, slow (fast)
     - read_data, slow
     - Read path at the tree
     - Read path at sign-off
     - SRAM input hold at sign-off, slow and fast
   * - 0
     - -0.206 ns (-0.085)
     - +0.117 to +0.143 ns
     - +0.238 ns
     - +0.239 ns
     - +0.312, +0.053 ns
   * - 1
     - -0.265 ns (-0.113)
     - +0.047 to +0.073 ns
     - +0.238 ns
     - +0.252 ns
     - +0.286, +0.069 ns
   * - 2
     - -0.209 ns (-0.086)
     - +0.094 to +0.135 ns
     - +0.217 ns
     - +0.221 ns
     - +0.233, +0.055 ns
   * - 3
     - -0.261 ns (-0.110)
     - +0.055 to +0.090 ns
     - +0.234 ns
     - +0.258 ns
     - +0.281, +0.055 ns

Arrivals are against the partition's flip-flop mean (1.044 ns at the slow
corner and 0.446 ns at the fast one at the tree stage); the read path is the
slow corner's setup from ``A_DOUT`` to ``read_data``, and the hold is the
worst of ``A_DIN`` and ``A_ADDR``. Sign-off is the run of the final layout of
d512-quad-03.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Result
     - Cause and next step
   * - d512-top-01
     - on d512-quad-02's views: 1,888.80 x 3,110.94 um; placed at -0.216 ns
       (``u_quad0``'s ``scan_out[0]`` across 3.8 mm before repair), +0.642 ns
       after the tree's repair, +0.395 ns at global route; routed at
       +0.443 ns and +0.106 ns; the levels' clock check fails: the
       partitions' flip-flops are 0.30 to 0.31 ns ahead of the top's
     - the partition's view gives the builder the insertion delay of its
       latest flip-flops, the read_data registers, 0.286 ns after its mean;
       D512's tree stage delays the partitions' clock pins by that lead
   * - d512-top-02
     - lead 0.28 ns, one ``sg13g2_buf_2`` a partition (0.27 ns): the
       partitions come within 0.05 to 0.08 ns of the top, but 38 read_data
       flip-flops are more than 0.30 ns after the mean of both levels (up to
       0.324 ns)
     - the read_data flip-flops take a smaller share of the skew
       (d512-quad-03)
   * - d512-top-03
     - on d512-quad-03's views, lead 0.20 ns (one buffer, 0.05 ns over
       target): setup +0.215 ns (register bank read), hold +0.098 ns; flat
       across the levels +0.215 ns and +0.053 ns in every mode; the clock
       check passes at both corners (offsets +0.07 to +0.10 ns and -0.01 to
       +0.03 ns, none outside the window); 333 nets routed again by the
       timing ECO
     - SIGNOFF PASS, 30 checks (``signoff/lsm_top_d512.toml``)

The levels' clocks in run d512-top-03 (``make GRADE=d512 check-level-clocks``):

.. code-block:: text

   clocks: slow lsm_top   3127 flip-flops, insertion 2.057 to 2.180 ns, mean 2.127 ns, +0.000 ns from the top
   clocks: slow u_quad0   1756 flip-flops, insertion 2.125 to 2.386 ns, mean 2.208 ns, +0.081 ns from the top, SRAMs 1.933 to 2.003 ns
   clocks: slow u_quad3   1756 flip-flops, insertion 2.145 to 2.407 ns, mean 2.228 ns, +0.101 ns from the top, SRAMs 1.953 to 2.024 ns
   clocks: slow 10151 flip-flops, skew 0.350 ns (2.057 to 2.407), mean 2.188 ns, 0 outside 0.300 ns of the mean
   clocks: fast 10151 flip-flops, skew 0.172 ns (0.909 to 1.081), mean 0.978 ns, 0 outside 0.300 ns of the mean

``u_quad0``'s scan ports in flat timing across the levels (review H4), run
d512-top-03, ``func`` at the slow corner:

.. code-block:: text

   flat: func slow setup through u_quad0/scan_in* 0.995 ns, scan_in[2] to u_quad0/u_readout.command_type[1]$_DFF_PP0_/SCD
   flat: func slow setup through u_quad0/scan_out* 1.171 ns, u_quad0/u_bist.bist_value$_DFF_PP0_/Q to scan_out[1]

Sign-off
--------

Both levels were judged in the work tree on the layouts of runs d512-quad-03
and d512-top-03, each run with ``--record`` to write its first rows of
``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS lsm_quad_d512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lsm_top_d512: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad_d512``
     - ``lsm_top_d512``
   * - Setup, hold (worst mode and corner)
     - +0.111 ns, +0.053 ns
     - +0.216 ns, +0.095 ns
   * - Power over the window, typical corner
     - 63.1 mW (revision 02: 46.5)
     - 271.3 mW (revision 02: 204.5)
   * - Static drop, VDD and VSS
     - 0.082%, 0.061%
     - 0.520%, 0.543%
   * - Mutants, main and control draws
     - 28 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - Lines, branches
     - 100%, 98.75%
     - 99.80%, 97.89%
   * - Drain of 16 windows of 512 words
     - 12,309 cycles
     - 12,309 cycles

The flow's timing of the final stages agrees with these runs within 0 ps
(partition) and 3 ps (top) in every mode at both corners (``make GRADE=d512
flow-timing``). The project's checks passed on both layouts: utilization 51.9%
and its ten-rows-taller bad case (45.2%, refused), decap 88.1% and 97.4%,
spares (partition 1.86% and 115.5 um, top 1.95% and 146.0 um), TM2.bR (6.00 um),
the stricter antenna deck (no marker), clocks across the levels, flat timing,
and the netlist checks of ``flow/d512_checks.mk`` with their 22 bad cases.

The release bars are left to a release (``release_1_5.rst``).

Revision 03
-----------

Runs d512-quad-04 and d512-top-04 are D512 on revision 03's sources (the D512
patches taken again over revision 03's), with the settings of runs 03. The
partition synthesized to 9,714 cells (run 03: 9,690) on the same 167 rows. In
its tree stage the builder put an inverter pair above an SRAM's clock pins,
and the stage stopped at the inverter (``clkbuf_leaf_6__00261_ (sg13g2_inv_2)
drives a clock pin``). The stage now walks through inverters, refuses an odd
count and prunes idle inverters too, and the schedule came out as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad_d512`` (run 03)
     - ``lsm_top_d512`` (run 03)
   * - Setup, hold (worst mode and corner)
     - +0.119 ns, +0.052 ns (+0.111, +0.053)
     - +0.334 ns, +0.113 ns (+0.216, +0.095)
   * - Read path, final extraction, slow corner
     - +0.298 to +0.377 ns (+0.221 to +0.258)
     -
   * - Power over the window, typical corner
     - 63.0 mW (63.1)
     - 271.0 mW (271.3)
   * - Static drop, VDD and VSS
     - 0.060%, 0.067% (0.082%, 0.061%)
     - 0.516%, 0.546% (0.520%, 0.543%)
   * - Mutants, main and control draws
     - 28 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - Lines, branches
     - 100%, 98.77%
     - 99.80%, 97.71%

.. code-block:: text

   SIGNOFF PASS lsm_quad_d512: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lsm_top_d512: 31 passed; not applicable: frozen, rebuilt, faults

The top's worst path is still the register bank's read into ``resp_rdata``. In
flat timing across the levels setup is +0.297 ns and hold +0.052 ns in every
mode, and the partitions' flip-flops now arrive 0.09 ns before the top's at
the slow corner, inside the 0.15 ns window. The project's checks passed on both
layouts (utilization 51.9% and its bad case at 45.3%, decap 88.2% and 97.5%,
spares 1.87% and 1.94%, TM2.bR 6.00 um, the stricter antenna deck, the
netlist checks with their bad cases, and the change runs ``ahb``, ``code`` and
``refused`` on the final netlists). Run 04's partition was first signed off with
revision 03's first bench, whose model dropped lock too early, and passed; the
top's run on that bench was stopped. Both were made again with the mended
bench. Both were then signed off a third time, on the same layouts, with the
bench whose ``comma`` run sends each K28.5 form alone at each window position
(``bench_single_form_commas.rst``): SIGNOFF PASS at both levels, every figure
above unchanged, and flow timing within 1 ps of sign-off (``make GRADE=d512
flow-timing``). The ``comma`` run passes on the final netlists too (``make
GRADE=d512 d512-change-netlist``).
