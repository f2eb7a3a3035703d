Hand-off views of the top
=========================

``make handoff-views`` writes the Liberty view of ``lsm_top`` at the slow,
typical and fast corners from the final layouts, one corner a session, with the functional constraints read without their
``set_driving_cell`` line. The typical corner reads the flow's extraction
rules. The slow corner reads the same rules scaled to maximum RC, and the fast
corner to minimum RC, each layer and column by the ratio of the kit's own
maximum or minimum rules to its nominal ones (``scripts/scale_rc_rules.py``):

::

    scale_rc_rules: Metal 2 resistance x1.170, coupling over x1.106, ground over x1.150
    scale_rc_rules: Metal 2 resistance x0.830, coupling over x0.894, ground over x0.856

The figures below come from the partition that passed its sign-off run on the
52% outline (GDS ``eff23a06``, by the first digits of its SHA-256) and the top
built on it with nine spare cells a group (GDS ``e1fcf6f8``), unless they name
the first top of this work, the one of commit ``3bf5e00`` with eight spare
cells a group.

``make handoff-arcs`` times every port of the view and of the flat design in
two sessions with the same clocks and no port budget. A port's setup is then
the period less its setup slack, its hold the negated hold slack, and an
output's latest and earliest times the period less its setup slack and its
hold slack. The flat session reads both levels' final netlists and their
parasitics of the corner, the partition's once for each instance, with the
functional mode's 5% derates.

Partition views of one RC corner
--------------------------------

The first views, of the first top, were built on the partition's own hand-off
views, which ``make handoff-quad`` writes from the flow's nominal parasitics
at every corner. Against flat timing on the corner's parasitics they were
optimistic at both ends:

::

    port_arcs: slow  dec_*  clock to output, latest  608  3.845  4.025  -0.192  dec_data[193]
    port_arcs: slow  rx_data  setup at the input  640  0.051  0.106  -0.055  rx_data[368]
    port_arcs: fast  dec_*  clock to output, earliest  608  0.921  0.903  +0.068  dec_data[193]

The top's views are now built on partition views of the same RC corner,
written by the partition's own view script from the partition's parasitics of
that corner into ``build/handoff/quad/``. The partition's hand-off views are
unchanged, and the top's flow still reads them.

Output arcs without derate
--------------------------

Timed as written, without derates, the view gives every output early on its
latest time and late on its earliest, while the inputs agree:

::

    port_arcs: slow  dec_*  clock to output, latest  608  4.073  4.273  -0.200  dec_data[322]
    port_arcs: slow  dec_*  clock to output, earliest  608  2.528  2.400  +0.196  dec_data[322]

The view's clock-to-output arcs are written without the session's derates,
while its setup and hold checks include them. A 5% derate on the view, as an
integrator's constraints would set it, brings the outputs to flat timing and
leaves the inputs as they were, since derates do not act on timing checks.
``make handoff-arcs`` therefore compares the derated view, and keeps the
figures without the derate in ``compare_bare_CORNER.tsv``. The integration
guide tells the integrator to derate the view.

.. list-table:: Largest difference, view less flat, over every port
   :header-rows: 1

   * - Corner
     - Setup and hold at inputs
     - Clock to output, view derated
     - Clock to output, view as written
   * - slow
     - 0.003 ns (``rx_data[636]``)
     - 0.007 ns (``scan_out[15]``)
     - 0.215 ns (``scan_out[15]``)
   * - typical
     - 0.002 ns (``rx_data[455]``)
     - 0.004 ns (``dec_data[472]``)
     - 0.128 ns (``scan_out[15]``)
   * - fast
     - 0.002 ns (``rx_data[477]``)
     - 0.003 ns (``dec_data[454]``)
     - 0.077 ns (``scan_out[15]``)

On the first top, with the partition's nominal views, the derated view was off
by up to 0.192 ns at the slow corner and 0.083 ns at the fast one, and by
0.005 ns once the partition's views of the same corner were used.

.. list-table:: Binding figure of each port group at the slow corner, derated view against flat
   :header-rows: 1

   * - Ports
     - Arc
     - View
     - Flat
   * - ``rx_data``
     - setup, hold
     - -0.101, 1.122 ns
     - -0.099, 1.119 ns
   * - ``tmg_*``
     - setup, hold
     - -0.664, 1.087 ns
     - -0.664, 1.087 ns
   * - AHB inputs
     - setup, hold
     - 2.012, -0.020 ns
     - 2.010, -0.020 ns
   * - ``daq_tready``
     - setup, hold
     - 1.197, 1.271 ns
     - 1.197, 1.271 ns
   * - ``dec_*``
     - clock to output, latest and earliest
     - 4.276, 2.402 ns
     - 4.273, 2.400 ns
   * - ``daq_*`` outputs
     - clock to output, latest and earliest
     - 2.663, 2.180 ns
     - 2.661, 2.180 ns
   * - AHB outputs
     - clock to output, latest and earliest
     - 1.676, 0.935 ns
     - 1.675, 0.935 ns
   * - ``scan_out``
     - clock to output, latest and earliest
     - 4.678, 1.177 ns
     - 4.670, 1.177 ns

The figures count from the ideal clock edge at the clock port, so they hold
the clock's insertion delay (1.689 ns on average at the slow corner).

Standalone constraints
----------------------

``make handoff-sdc`` times each mode's constraints and the standalone copy of
them on the top with the partition's views, at all three corners. The worst
slacks are the same:

::

    standalone_sdc: same  func slow  setup 0.3321 / 0.3321  hold 0.3651 / 0.3651 ns (original / standalone)
    standalone_sdc: same  func typ  setup 1.7584 / 1.7584  hold 0.2019 / 0.2019 ns (original / standalone)
    standalone_sdc: same  func fast  setup 2.4330 / 2.4330  hold 0.1069 / 0.1069 ns (original / standalone)
    standalone_sdc: same  shift slow  setup 5.3668 / 5.3668  hold 0.3651 / 0.3651 ns (original / standalone)
    standalone_sdc: same  mbist fast  setup 2.4330 / 2.4330  hold 0.1069 / 0.1069 ns (original / standalone)

The sign-off procedure counts port budgets from the register clock pin nearest
each clock's mean arrival, picked again at each corner. On the first top one
register stayed within 0.1 ps of the mean at both corners, but on this top the
best single register was 3.7 ps off, which left hold 3.4 ps apart:

::

    standalone_sdc: DIFFERENT  func slow  setup 0.3321 / 0.3321  hold 0.3651 / 0.3617 ns (original / standalone)

The standalone files therefore name the nearest register of each corner, and
the Tcl variable ``lsm_corner`` picks one (slow when unset). The check sets it
to the corner that it times.

With maximum RC the functional setup slack at the slow corner reads 0.332 ns.
On the first top it read 0.495 ns with maximum RC and 0.946 ns on the flow's
nominal parasitics in the same session. Both levels' sign-off times the
layouts on its own extraction.

Not compared
------------

The views hold the functional mode only, as the partition's do, so the shift
and BIST modes were not compared. Minimum period, pulse width and the clock
pins' tree arcs were not compared. The ports that the functional mode holds by
case analysis (``scan_en``, ``test_mode``, ``mbist_en``) have no arcs in
either session.

Release 1.1
-----------

From release 1.1 the hand-off's parasitics are the flow's OpenROAD extraction
of each level's final layout, nominal at the typical corner and with its
capacitance scaled by 1.12 and 0.88 at the slow and fast corners, as the
sign-off runs time them; ``scripts/scale_rc_rules.py`` is gone. ``make
handoff`` in the clean checkout of commit ``5909309`` (runs quad-16 and
top-21) compared the views with flat timing on these parasitics:

::

    port_arcs: slow corner, largest difference between the view and flat timing 0.010 ns
    port_arcs: typ corner, largest difference between the view and flat timing 0.005 ns
    port_arcs: fast corner, largest difference between the view and flat timing 0.003 ns

and without the 5% derate on the view, 0.201, 0.124 and 0.083 ns, the output
arcs' clock-to-output again (``scan_out[11]`` latest at the slow corner). The
largest derated difference is on the decoded outputs' latest clock-to-output,
+0.010 ns at ``dec_data[323]``.
