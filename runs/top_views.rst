Hand-off views of the top
=========================

``make handoff-views`` writes the Liberty view of ``lsm_top`` at the slow,
typical and fast corners from the final layouts of commit ``3bf5e00``, one
corner a session, with the functional constraints read without their
``set_driving_cell`` line. The typical corner reads the flow's extraction
rules. The slow corner reads the same rules scaled to maximum RC, and the fast
corner to minimum RC, each layer and column by the ratio of the kit's own
maximum or minimum rules to its nominal ones (``scripts/scale_rc_rules.py``):

::

    scale_rc_rules: Metal 2 resistance x1.170, coupling over x1.106, ground over x1.150
    scale_rc_rules: Metal 2 resistance x0.830, coupling over x0.894, ground over x0.856

The top's total capacitance is then 358.7 pF at the slow corner, 314.5 pF at
the typical one and 271.1 pF at the fast one.

``make handoff-arcs`` times every port of the view and of the flat design in
two sessions with the same clocks and no port budget. A port's setup is then
the period less its setup slack, its hold the negated hold slack, and an
output's latest and earliest times the period less its setup slack and its
hold slack. The flat session reads both levels' final netlists and their
parasitics of the corner, the partition's once for each instance, with the
functional mode's 5% derates.

Partition views of one RC corner
--------------------------------

The first views were built on the partition's own hand-off views, which
``make handoff-quad`` writes from the flow's nominal parasitics at every
corner. Against flat timing on the corner's parasitics they were optimistic
at both ends:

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

Timed as written, without derates, the view gave every output early on its
latest time and late on its earliest, while the inputs agreed:

::

    port_arcs: slow  dec_*  clock to output, latest  608  3.838  4.025  -0.189  dec_data[74]
    port_arcs: slow  dec_*  clock to output, earliest  608  2.435  2.312  +0.184  dec_data[454]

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
     - Clock to output, nominal partition views, derated
   * - slow
     - 0.003 ns (``rx_data[314]``)
     - 0.005 ns (``dec_data[181]``)
     - 0.189 ns (``dec_data[74]``)
     - 0.192 ns (``dec_data[193]``)
   * - typical
     - 0.002 ns (``rx_data[315]``)
     - 0.003 ns (``dec_data[198]``)
     - 0.112 ns (``dec_data[74]``)
     - 0.003 ns
   * - fast
     - 0.002 ns (``rx_data[261]``)
     - 0.003 ns (``dec_data[198]``)
     - 0.069 ns (``dec_data[74]``)
     - 0.083 ns (``dec_data[193]``)

.. list-table:: Binding figure of each port group at the slow corner, derated view against flat
   :header-rows: 1

   * - Ports
     - Arc
     - View
     - Flat
   * - ``rx_data``
     - setup, hold
     - 0.105, 0.984 ns
     - 0.106, 0.981 ns
   * - ``tmg_*``
     - setup, hold
     - -0.522, 1.108 ns
     - -0.522, 1.108 ns
   * - AHB inputs
     - setup, hold
     - 2.163, -0.128 ns
     - 2.162, -0.128 ns
   * - ``daq_tready``
     - setup, hold
     - 1.270, 1.065 ns
     - 1.270, 1.065 ns
   * - ``dec_*``
     - clock to output, latest and earliest
     - 4.029, 2.313 ns
     - 4.025, 2.312 ns
   * - ``daq_*`` outputs
     - clock to output, latest and earliest
     - 2.486, 2.004 ns
     - 2.485, 2.004 ns
   * - AHB outputs
     - clock to output, latest and earliest
     - 1.577, 0.820 ns
     - 1.577, 0.820 ns
   * - ``scan_out``
     - clock to output, latest and earliest
     - 3.738, 1.082 ns
     - 3.736, 1.082 ns

The figures count from the ideal clock edge at the clock port, so they hold
the clock's insertion delay (1.515 ns on average at the slow corner).

Standalone constraints
----------------------

``make handoff-sdc`` times each mode's constraints and the standalone copy of
them on the top with the partition's views, at the slow and the fast corner.
The worst slacks agree within 0.1 ps:

::

    standalone_sdc: same  func slow  setup 0.4951 / 0.4951  hold 0.3651 / 0.3650 ns (original / standalone)
    standalone_sdc: same  func fast  setup 2.5309 / 2.5309  hold 0.1009 / 0.1009 ns (original / standalone)
    standalone_sdc: same  shift slow  setup 5.4238 / 5.4238  hold 0.3651 / 0.3650 ns (original / standalone)
    standalone_sdc: same  mbist slow  setup 0.4951 / 0.4951  hold 0.3651 / 0.3650 ns (original / standalone)

The sign-off helper picks the register nearest the mean clock arrival at each
corner. The pin that it picked at the slow corner alone left the fast corner's
setup 1.1 ps apart.
The standalone files now name the register nearest the mean at both corners
(``u_drain_arb.fifo[6][9]`` for ``clk_core``, within 0.09 ps).

With maximum RC the functional setup slack at the slow corner reads
0.495 ns, against 0.946 ns on the flow's nominal parasitics in the same
session. Both are positive, and sign-off times the closing layouts on its own
extraction.

Not compared
------------

The views hold the functional mode only, as the partition's do, so the shift
and BIST modes were not compared. Minimum period, pulse width and the clock
pins' tree arcs were not compared. The ports that the functional mode holds by
case analysis (``scan_en``, ``test_mode``, ``mbist_en``) have no arcs in
either session. The standalone constraints were not timed at the typical
corner.
