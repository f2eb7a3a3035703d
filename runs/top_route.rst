Top clock tree and routing
==========================

Runs top-10 to top-16 take the top from placement to the routed, filled GDS
(``make finish-top``). Each of them changed the flow.

Scan-shift setup in the repair
------------------------------

Run top-10 built the trees against early views written from the partition's
clock tree stage. After the tree, the functional mode met setup with 0.95 ns
to spare, but scan shift read::

    cts-tree: shift_slow setup  -15.596 u_ahb_regs.ahb_state[0]$_DFFE_PP0P_/D

Every failing path starts at ``rst_core_n`` or ``rst_ahb_n`` and ends on a
register of the other clock. In scan shift these ports have 16 ns of input
delay, and the crossings between the clocks are bounded to 7 ns with
``set_max_delay``, so no layout can meet them. The repair still spent its
rounds on them and rebuilt 19 cones of logic. Setup was then repaired in the
functional and BIST modes only, and scan shift was added for hold, which it
needs for the short paths between chain neighbours. Once the shift mode's
constraints held both resets static (the test-mode bypass of the synchronizers
makes them so), scan shift met setup by more than 5 ns, and run top-16 repairs
setup and hold in all three modes again.

Hold at the partition inputs
----------------------------

Run top-11 routed with no violation, but the extracted layout missed hold at
the fast corner by up to 16 ps at 48 ``rx_data`` pins of the partitions::

    route: func_fast  hold    -0.016 u_quad1/rx_data[96]

The resizer found nothing to repair (``No hold violations found``), because it
judges hold on its own wire estimates. The ECO stage now finds the pins within
0.05 ns of hold on the extracted parasitics and puts a delay cell in front of
each. In run top-11 that took 324 delay cells and left 0.050 ns at the fast
corner.

Routing over the partitions
---------------------------

Run top-12 was the first with the routed partition's own views. Their
abstract draws the partition's shapes with gaps between them, and the router
ran the spine's long buses over those gaps on Metal4::

    route: 2 routing violations, 164 antenna violations

The two violations were Metal3 spacing faults at the lowest ``rx_data`` pin of
``u_quad0`` and ``u_quad2``, against the abstract's obstruction beside the pin.
Run top-13 puts a routing obstruction on Metal1 to Metal5 over each partition,
2 um short of its west and east edges, where the pins are. The route then
ended with no violation and no antenna fault.

Decap share
-----------

The first finished database had decap in only 3.9% of the filler area, because
the filler placer took the eight-site fill cell wherever a decap cell fitted
too. The rows are now filled with the two decap cells and the one- and
two-site fill cells only, which gives 97.4%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Violations
     - Antenna faults
   * - top-10
     - first tree, early views
     - +0.954
     - +0.101
     -
     -
   * - top-11
     - routed, early views
     - +0.941
     - -0.016, then +0.050 after the ECO
     - 0
     - 0
   * - top-12
     - the partition's own views
     - +1.157
     - +0.030
     - 2
     - 164
   * - top-13
     - obstruction over the partitions
     - +1.157
     - +0.030
     - 0
     - 0
   * - top-14
     - views of the partition's later run, fill
     - +1.079
     - +0.050
     - 0
     - 0
   * - top-15
     - seven spare cells a group
     - +1.292
     - +0.065
     - 0
     - 0
   * - top-16
     - static resets in scan shift, every mode repaired, eight spare cells
       a group
     - +1.219
     - +0.052
     - 0
     - 0

Setup is that of the functional mode, and hold that of the worst mode, on
the flow's own extraction. Runs top-12 and top-13 gave the same worst slacks,
both at ``dec_data[139]`` for setup.
