ECO 1: revision 02 of the top
=============================

Revision 02 puts each link's lock flag into bit 7 of its header beat and
raises ``ID`` to ``32'h4C53_4D02``. It was made in metal on release 1.2's
routed top (run top-21, rebuilt by make from the frozen sources) with the
top's spare cells, by ``eco/eco1/eco.tcl``. This record gives the run that
decided the layout, eco1-02, in the work tree at commit ``3a6f57b`` (ECO script)
and ``bd69b6d`` (GDS); the clean-checkout runs of release 1.3 repeat it
(``release_1_3.rst``).

.. image:: lsm_top_eco1_area.png
   :width: 720
   :alt: Nets routed again by ECO 1 in the south strip and along the spine

The picture shows the nets that the ECO routed again, over the south strip
and the lower spine, with all other signal wires left out. The lock flags
come down the spine from the four spine register groups to the selection
tree in the strip.

Spares used
-----------

Twenty of the top's 369 spares are used, so 349 stay unused (1.59% of the
counted instances, at least 330 needed), and no cell is farther than
146.0 um from a group that still holds an unused spare (``make
check-spares-eco1``). The distance is from the spare to the middle of the
pins it joins, which is what the ECO minimizes when it picks the spare.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Group
     - Function
     - Distance (um)
   * - ``spare_14_7``
     - ``mux2_1``
     - 14 (strip)
     - lock selection, root (``fmt_link[2]``)
     - 74.9
   * - ``spare_13_7``, ``spare_15_7``
     - ``mux2_1``
     - 13, 15 (strip)
     - lock selection, ``fmt_link[0]``
     - 154.8, 232.1
   * - ``spare_12_7``, ``spare_5_7``, ``spare_25_7``, ``spare_6_7``
     - ``mux2_1``
     - 12, 5 (strip), 25 (spine), 6 (strip)
     - lock selection, ``fmt_link[3]``
     - 241.2, 261.3, 198.9, 315.0
   * - ``spare_4_7``, ``spare_11_7``, ``spare_3_7``, ``spare_7_7``,
       ``spare_26_7``, ``spare_27_7``, ``spare_10_7``, ``spare_28_7``
     - ``mux2_1``
     - 4, 11, 3, 7, 10 (strip), 26, 27, 28 (spine)
     - lock selection, leaves (``fmt_link[1]``)
     - 252.2, 433.7, 455.8, 423.3, 292.0, 389.6, 819.8, 825.3
   * - ``spare_3_4``, ``spare_26_4``
     - ``buf_1``
     - 3 (strip), 26 (spine)
     - ``fmt_link[1]`` to four leaves each
     - 106.5, 31.9
   * - ``spare_6_3``
     - ``inv_1``
     - 6 (strip)
     - beat bit 7
     - 91.5
   * - ``spare_6_5``
     - ``a21oi_1``
     - 6 (strip)
     - header gate
     - 134.7
   * - ``spare_1_7``
     - ``mux2_1``
     - 1 (strip)
     - ID term into read bit 1
     - 35.7

The ID term of read bit 0 was removed by tying the decode's pin into it
(``_12468_/B1``) to the tie net ``spare_13_low_2``.

Nets routed again
-----------------

The ECO took up the wires of 81 nets and routed them again: the 20 new nets
of the change, the 16 nets on which the lock flags are tapped, ten select,
decode, term and beat nets that gained or lost a pin, and 35 spare tie nets.
The router moved wires of other nets to make way, so the frozen check counts
213 nets whose wiring changed. No cell was added, removed, moved or resized.
The detailed route ended with no violation. Its antenna cure found three
antenna violations on new wires and mended each with a metal jumper, adding
no cell, and ``check_antennas`` then found none (log lines in the tools
folder's log excerpts).

The nets that the ECO routed again (``reports/eco1_nets.rpt``):

::

   new:
     eco1_beat eco1_beat_n eco1_id_bit1 eco1_lock_spare_10_7 eco1_lock_spare_11_7
     eco1_lock_spare_12_7 eco1_lock_spare_13_7 eco1_lock_spare_14_7 eco1_lock_spare_15_7
     eco1_lock_spare_25_7 eco1_lock_spare_26_7 eco1_lock_spare_27_7 eco1_lock_spare_28_7
     eco1_lock_spare_3_7 eco1_lock_spare_4_7 eco1_lock_spare_5_7 eco1_lock_spare_6_7
     eco1_lock_spare_7_7 eco1_select_1_0 eco1_select_1_1
   existing:
     _00596_ _01233_ _08968_ _09022_ _09030_ _09290_ net1274 net1275 net1276 net1277 net1375
     net2060 net4989 net5176 net5178 net5179 net5833 net6074 u_drain_arb.fmt_link[1]
     u_spine2.locked[0] u_spine2.locked[1] u_spine2.locked[3] u_spine3.locked[0] u_spine3.locked[1]
     u_spine3.locked[2] u_spine3.locked[3]
   tie nets:
     spare_10_low_1 spare_10_low_2 spare_11_low_1 spare_11_low_2 spare_12_low_1 spare_12_low_2
     spare_13_low_1 spare_13_low_2 spare_14_low_1 spare_14_low_2 spare_15_low_1 spare_15_low_2
     spare_1_low_1 spare_1_low_2 spare_25_low_1 spare_25_low_2 spare_26_low_0 spare_26_low_1
     spare_26_low_2 spare_27_low_1 spare_27_low_2 spare_28_low_1 spare_28_low_2 spare_3_low_0
     spare_3_low_1 spare_3_low_2 spare_4_low_1 spare_4_low_2 spare_5_low_1 spare_5_low_2
     spare_6_low_0 spare_6_low_1 spare_6_low_2 spare_7_low_1 spare_7_low_2

Changed endpoints
-----------------

Worst slack over the three modes at the slow and the fast corner on each
layout's own extraction (``make eco1-endpoints``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, release 1.2
     - Setup, revision 02
     - Hold, release 1.2
     - Hold, revision 02
   * - ``u_drain_arb.daq_tdata[7]``
     - +1.998 ns
     - +0.280 ns (from ``u_spine0.locked[1]``)
     - +0.279 ns
     - +0.279 ns
   * - ``u_drain_arb.skid_data[7]``
     - +2.267 ns
     - +0.286 ns (from ``u_spine0.locked[1]``)
     - +0.253 ns
     - +0.252 ns
   * - ``u_ahb_regs.resp_rdata[0]``
     - +0.772 ns
     - +0.774 ns
     - +0.322 ns
     - +0.322 ns
   * - ``u_ahb_regs.resp_rdata[1]``
     - +1.139 ns
     - +1.129 ns
     - +0.309 ns
     - +0.308 ns

The lock path is now the top's worst setup path. Link 1's flag leaves
``u_spine0`` at the north end of the die and reaches the strip at 5.5 ns
through the release's chain of ``buf_1`` repeaters, and its leaf
multiplexer stands 500 um west of the chain's end:

::

   u_spine0.locked[1]/Q        2.350
   load_slew5178/X             5.535   (the chain's last repeater)
   spare_3_7/X                 6.423   (leaf)
   spare_5_7/X .. spare_14_7/X 7.573   (three levels)
   spare_6_5/Y                 7.934   (header gate)
   u_drain_arb.daq_tdata[7]/D  8.204   required 8.483, slack +0.280

The ID term of bit 1 joined the read NAND at its input with 2.02 ns of slack,
so the register's own setup slack moved by 10 ps.

Placement of the selection tree
-------------------------------

Only one ``mux2`` stands in each group, and 15 are needed, so the tree spans
15 groups whichever way it is placed. Four ways of placing it were tried in a
scratch folder, each judged on its extracted layout:

.. list-table::
   :header-rows: 1

   * - Order of placement
     - Lock path setup
     - Cause
   * - from the root, by the header logic, to the leaves
     - +0.280 ns
     - kept; the later levels stay short
   * - the same, the farthest flags' nodes choosing first
     - +0.267 ns
     - no gain
   * - leaves first, at the flags' last repeaters up the spine
     - -0.935 ns
     - the leaves' select line, buffered from the strip, ran up the spine
   * - from the root, with the taps at the flags' last repeaters
     - -1.444 ns
     - the same, with the leaves up to group 35

A first layout (eco1-01) drove all eight leaves through one spare
``buf_1``: sign-off's electrical check read 373 fF on its output against the
cell's 300 fF. In eco1-02 two buffers drive four leaves each, which passes
with the lock path unchanged.

Front-end fill
--------------

The top's fill script keeps Activ and GatPoly fill off every instance outline
of the merged GDS, and the DEF's vias are instances there, so the first GDS
of eco1-02 moved 39 Activ and 31 GatPoly fill shapes, and the XOR against
release 1.2 refused it. The merge and fill still run with the release's
scripts, and ``eco/eco1/keep_base_fill.py`` then puts release 1.2's Activ and
GatPoly fill back in place of the new one.

Metal-only proof
----------------

The sign-off command's frozen check against release 1.2's final DEF:

.. list-table::
   :header-rows: 1

   * - Kept
     - Changes
   * - ports, pins, pin order, outline
     - 0
   * - placement, base layers, clock tree
     - 0
   * - figures
     - cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
       nets_rerouted 213

The layer-by-layer XOR of the two final GDS (``make check-metal-only-eco1``,
123 s) lists 14 of 48 layers as different, all of them metal or via:

::

   Metal1.drawing 8/0   Metal1.filler 8/22   Via1.drawing 19/0
   Metal2.drawing 10/0  Metal2.filler 10/22  Via2.drawing 29/0
   Metal3.drawing 30/0  Metal3.filler 30/22  Via3.drawing 49/0
   Metal4.drawing 50/0  Metal4.filler 50/22  Via4.drawing 66/0
   Metal5.drawing 67/0  Metal5.filler 67/22

The check refuses a copy of release 1.2's GDS with one cell moved by one
site, and one with an Activ square added inside a partition, and it passes
release 1.2 against itself and a copy with one extra Metal2 rectangle,
listing Metal2 alone.

Sign-off and CI
---------------

The whole sign-off run of ``signoff/lsm_top_eco1.toml`` on eco1-02 in the work
tree (``--record``, 1,903 s with four threads):

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        66 of 66 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    figures: ... power_mw=204.55 period_ns=7.2727 setup_slack_ns=0.28233 hold_slack_ns=0.086668 ... rerouted_nets=213
    SIGNOFF PASS lsm_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The project's checks of the top on eco1-02 (``make checks-top-eco1``, 986 s,
most of it the stricter antenna deck) passed: TM2.bR 6.00 um, spares as
above, decap 96.8%, clocks across the levels, flat timing in every mode (setup
+0.280 ns, hold +0.038 ns), the XOR and the antenna deck with no marker.

CI now runs revision 02's coverage and mutants in place of the frozen top's.
``.ci/run`` with an empty ``HOME`` on a clean checkout of ``5d730e1`` passed in
995 s, with other runs on the machine; the mutants of revision 02 took 612 s
of it. The last CI of release 1.2 took 857 s.

