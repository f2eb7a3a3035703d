Integration
===========

``lsm_top`` is a hard block of 1,512.96 x 2,793.42 um in IHP SG13G2. It holds
four partitions ``lsm_quad`` stacked north to south along its west side, the
spine that serves them along its east side, and the top's own logic in a
strip along its south edge. The raw links enter on the west edge, the decoded
links leave on the east edge, and every other port stands on the south edge.
The block uses every metal layer from Metal1 to TopMetal2, takes its supply
through twelve TopMetal2 taps on its north and south edges, and carries its
own metal fill.

Unless stated otherwise, the figures on this page come from the final layouts
through ``make handoff``: the partition that passed its sign-off run on the 52%
outline (GDS ``eff23a06``, by the first digits of its SHA-256) and the top
built on it with nine spare cells a group (GDS ``e1fcf6f8``). The scripts that
read them are named with each table, and their outputs lie under
``build/handoff/reports/``.

Revision 02
-----------

``make handoff`` builds the views of revision 02 (ECO 1), and
``build/handoff/REVISION`` says so with the commit they come from. Revision 02
puts each link's lock flag into bit 7 of its header beat and reads ``ID`` as
``32'h4C53_4D02`` (*Interface*, Lock flag in the link header). Its layout is
release 1.2's top with 20 spare cells wired in metal, so the outline, pins,
abstract, supply taps, partition views and every cell stay as they were. What
changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change from release 1.2
   * - DAQ event builder
     - bit 7 of each link header is the link's lock flag; it was 0
   * - Software
     - ``ID`` reads ``32'h4C53_4D02``
   * - GDS, netlist, parasitics
     - new metal on Metal1 to Metal5 and Via1 to Via4 only; the front-end
       layers, TopMetal1 and TopMetal2 are those of release 1.2
   * - Port arcs of the Liberty views
     - the scan ports by up to 48 ps (``scan_in[6]`` setup at the slow
       corner) and 37 ps (``scan_out[15]``), ``dec_data`` by up to 16 ps,
       every other port by 6 ps or less. The router moved neighbouring wires
       of the spine and the strip to make way for the new ones.
   * - LEF abstract, SDC, supply taps
     - unchanged

The arcs come from ``make handoff-arc-changes
RELEASE_ARCS=RELEASE/build/handoff/arcs``, which compares these views' port
arcs at each corner with release 1.2's hand-off (run eco1-02 against the
clean-checkout build of ``407ec7a``). Release 1.2's views stay buildable from
its own commit.

Speed grade S150
----------------

Speed grade S150 runs ``clk_core`` at 150 MHz (6.6667 ns) for the 6.0 Gb/s
link option. It is revision 02 as above, laid out again at both levels, so it
needs views of its own: ``make handoff`` builds the 137.5 MHz views in
``build/handoff/`` and the S150 views in ``build/handoff_s150/``, each with a
``REVISION`` file that names its grade, its revision and the commit. Take every
view of a grade from its own folder; the two grades' Liberty, netlists, SPEF
and GDS are not interchangeable, and the S150 top holds the S150 partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - S150 against 137.5 MHz
   * - Function, ports, register map, ``ID``
     - the same; ``ID`` reads ``32'h4C53_4D02`` in both grades
   * - Port budgets
     - the same figures in ns (Port budgets); the S150 views meet them at
       6.6667 ns
   * - Crossing bound in the standalone SDC
     - 6.5 ns (7.0 ns at 137.5 MHz)
   * - Outline, pins, supply taps, LEF abstract
     - the same: the pin and obstruction shapes of the two abstracts are
       equal, and only the pins' antenna figures differ
   * - Port arcs of the Liberty views
     - a new layout, so the arcs move: at the slow corner the latest
       clock-to-output of ``dec_*`` is up to 0.82 ns shorter
       (``dec_data[9]``) and of ``scan_out`` up to 1.12 ns, the setup
       requirement of ``rx_data`` up to 0.58 ns larger (``rx_data[133]``),
       of ``ahb_hsize`` 0.39 ns larger and of ``ahb_haddr`` 0.34 ns smaller;
       ``tmg_*`` within 0.11 ns. The S150 views agree with flat timing of
       the S150 levels within 11, 10 and 8 ps at the slow, typical and fast
       corners.
   * - Power over the top's power window
     - 222.1 mW at 150 MHz (204.5 mW at 137.5 MHz), 185.1 mA a rail,
       231.4 mA at 1.25 times that power; about 30.9 mA a tap
   * - Static drop, VDD and VSS
     - top 0.465%, 0.529%; partition 0.245%, 0.057% (0.8% a level)
   * - Global Metal2 density of the merged GDS
     - 35.45% (kit minimum 35%)

The arcs come from ``make GRADE=s150 handoff-arc-changes
RELEASE_ARCS=build/handoff/arcs``, which compares the S150 views' port arcs at
each corner with the 137.5 MHz hand-off; the figures here are of runs
s150-quad-04 and s150-top-02 (``runs/s150.rst``), whose sign-off runs passed.

Revision 03
-----------

Revision 03 mends the fill flag at a re-arm and the reset crossings of the AHB
bridge (*Specification*, Revision 03). It comes in both speed grades, each laid
out again from synthesis on the released outlines: ``make handoff-r03`` builds
the 137.5 MHz views in ``build/handoff_r03/`` and ``make handoff-s150_r03`` the
S150 views in ``build/handoff_s150_r03/``, with the cells named ``lsm_top`` and
``lsm_quad`` as in revision 02. Each sign-off run holds the level to its
released twin's ports, pin shapes, pin order and outline, so the abstract is
the same and the block drops into revision 02's place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 03 against revision 02
   * - Ports, pins, outline, supply taps, modes, latencies in cycles
     - the same
   * - Register access
     - one wait state more on every transfer, about seven ``clk_ahb``
       cycles in all
   * - After ``rst_core_n`` or ``rst_ahb_n`` rises
     - the first address phase taken is the one that ends at the fifth
       rising edge of ``clk_ahb``. After ``rst_core_n`` rises, earlier ones
       get ERROR; after ``rst_ahb_n`` rises, those that end at the third and
       fourth get ERROR, and the master must not start one before the third
   * - ``rst_core_n`` during a transfer
     - the transfer completes with OKAY if ``rst_core_n`` falls in the last
       three cycles of the data phase; either outcome is possible if it falls
       in the fourth-to-last; an earlier fall gives the two-cycle ERROR
   * - ``ID``
     - ``32'h4C53_4D03``
   * - Cells, timing, power
     - a new layout of every cell, so every port arc moves; the figures
       are in the run record of revision 03

Derivative D512
---------------

D512 is revision 03 at 137.5 MHz with a 512-word buffer on every link, so that
a window can hold up to 512 crossings. It is a different block with its own
cells, ``lsm_top_d512`` holding four ``lsm_quad_d512``, and ``make handoff``
builds its views in ``build/handoff_d512/``, named by those cells, with a
``REVISION`` file that names it and the commit. No view of D512 replaces one of
revision 02; a library can hold both blocks side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - D512 against revision 02 at 137.5 MHz
   * - Ports, pins' order and edges, clocks, modes, latencies in cycles
     - the same
   * - Outline and supply taps
     - 1,888.80 x 3,110.94 um (revision 02: 1,512.96 x 2,793.42 um); six
       taps a rail, three at each of the north and south edges, as in
       revision 02
   * - Register map
     - ``WINDOW`` holds 10-bit ``pre`` and ``post`` (``pre + post`` up to
       512); ``ID`` reads ``32'h4C53_4D83``; ``DEPTH`` at 0x044 reads 512
       (ERROR in revision 02) (*Interface*, Derivative D512)
   * - AHB bridge and resets (revision 03)
     - one wait state more on every transfer; after either reset rises, the
       first address phase taken is the one that ends at the fifth rising
       edge of ``clk_ahb``. After ``rst_core_n`` rises, earlier ones get
       ERROR; after ``rst_ahb_n`` rises, those that end at the third and
       fourth get ERROR, and the master must not start one before the third
       (*Interface*, Revision 03)
   * - Event format
     - beat 3 carries 10-bit ``pre`` and ``post``; link header bits 6 and 5
       carry the ninth bits of F and S; an event of 512-word windows is
       12,309 beats, at most 12,350 cycles
   * - Software
     - read ``DEPTH`` once to find the window limit; a driver that writes
       ``pre`` and ``post`` in the 9-bit fields of revision 02 works
       unchanged for windows up to 256
   * - Power over the top's power window
     - 271.3 mW at the typical corner (revision 02: 204.5 mW), 226.1 mA a rail,
       282.6 mA at 1.25 times that power; about 37.7 mA a tap
   * - Static drop, VDD and VSS
     - top 0.520%, 0.543%; partition 0.082%, 0.061% (0.8% a level)
   * - Port arcs of the Liberty views
     - a new block, so every arc moves. At the slow corner the latest
       clock-to-output of ``dec_*`` is up to 1.49 ns longer than revision
       02's (``dec_data[80]``) and of ``scan_out`` up to 1.38 ns, and the
       setup requirement of ``rst_core_n`` and ``scan_in`` up to 0.74 ns
       smaller, since the top's clock reaches its registers 0.35 ns later
       (2.06 ns against 1.71 ns on average) over a taller die. The views agree
       with flat timing of the D512 levels within 21, 18 and 12 ps at the
       slow, typical and fast corners on every port but ``ahb_hreadyout``,
       whose view gives the earliest clock-to-output 0.144 ns early and the
       latest 0.076 ns late at the slow corner, each on the safe side

Views
-----

``make handoff`` writes everything that you take from the block into
``build/handoff/``, and ``make handoff-quad`` the partition's own views into
``build/lsm_quad/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lsm_top.gds``
     - the merged and filled layout, with the kit's cells, the SRAMs and the
       partition's own layout in place
   * - ``lsm_top.lef``
     - the abstract: outline, every signal pin as placed, the supply taps as
       ``VDD`` and ``VSS`` pins, and an obstruction over the whole die on
       Metal1 to TopMetal2
   * - ``lsm_top.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - the port timing of the functional mode at 1.08 V and 125 C, 1.20 V and
       25 C, and 1.32 V and -40 C
   * - ``lsm_top.v``, ``lsm_quad.v``
     - the final netlists of both levels
   * - ``lsm_top.CORNER.spef``, ``lsm_quad.CORNER.spef``
     - the parasitics of both levels at the slow (maximum RC), typical and
       fast (minimum RC) corners: OpenROAD's extraction of the final layouts
       with the kit's rules, its capacitance scaled by 1.12 and 0.88 at the
       slow and fast corners, as the sign-off runs time them
   * - ``lsm_top.func.sdc``, ``.shift.sdc``, ``.mbist.sdc``
     - the block's constraints in each mode, as plain files that source
       nothing

Each Liberty view was written in a session of its own, with only that
corner's libraries loaded, from the functional constraints without their
``set_driving_cell`` line, on the corner's own parasitics and the partition's
views of the same corner. Its setup, hold and clock-to-output times agree with
flat timing over both levels within 10 ps at the slow corner, 5 ps at the
typical and 3 ps at the fast one, provided your constraints apply the usual 5%
derate to the view. The view's output arcs carry no derate of their own, so
without one they read up to 0.201 ns short at the slow corner. The run records (Hand-off views of the top) hold the
comparison.

The standalone constraints give the same worst slacks as the block's own
constraints on the final layout, in every mode at all three corners. The port
budgets below count from each clock's mean arrival at the block's registers,
so the files name, for each clock and corner, the register clock pin nearest
that mean. Set the Tcl variable ``lsm_corner`` to ``slow``, ``typ`` or
``fast`` before you read a file. Without it the slow corner's pins apply.

Outline and pins
----------------

The partitions stand at x = 30.24 um, each 1,242.72 x 559.44 um, with their
south edges at y = 2,192.40, 1,610.28, 1,028.16 and 446.04 um for ``u_quad0``
to ``u_quad3``, and links 4q to 4q+3 belong to ``u_quadq``. The 40 ``rx_data``
pins of each link lie on the west edge and its 38 ``dec_*`` pins (32 data, four
K flags, valid and error) on the east edge, level with the partition's own
pins, all on Metal3. The west pins stand 1.68 um apart and the east pins
0.84 um. The south edge carries the remaining ports on Metal2, 2.88 um apart.

.. list-table:: Link pins, from ``scripts/pin_edges.py``
   :header-rows: 1

   * - Links
     - ``rx_data`` on the west edge, y (um)
     - ``dec_*`` on the east edge, y (um)
   * - 0
     - 2,541.42 to 2,608.62
     - 2,575.44 to 2,608.62
   * - 1
     - 2,472.96 to 2,539.74
     - 2,541.00 to 2,574.18
   * - 2
     - 2,404.50 to 2,471.28
     - 2,371.74 to 2,407.02
   * - 3
     - 2,335.62 to 2,402.82
     - 2,335.62 to 2,370.48
   * - 4
     - 1,959.30 to 2,026.50
     - 1,993.32 to 2,026.50
   * - 5
     - 1,890.84 to 1,957.62
     - 1,958.88 to 1,992.06
   * - 6
     - 1,822.38 to 1,889.16
     - 1,789.62 to 1,824.90
   * - 7
     - 1,753.50 to 1,820.70
     - 1,753.50 to 1,788.36
   * - 8
     - 1,377.18 to 1,444.38
     - 1,411.20 to 1,444.38
   * - 9
     - 1,308.72 to 1,375.50
     - 1,376.76 to 1,409.94
   * - 10
     - 1,240.26 to 1,307.04
     - 1,207.50 to 1,242.78
   * - 11
     - 1,171.38 to 1,238.58
     - 1,171.38 to 1,206.24
   * - 12
     - 795.06 to 862.26
     - 829.08 to 862.26
   * - 13
     - 726.60 to 793.38
     - 794.64 to 827.82
   * - 14
     - 658.14 to 724.92
     - 625.38 to 660.66
   * - 15
     - 589.26 to 656.46
     - 589.26 to 624.12

.. list-table:: South edge, west to east, from ``scripts/pin_edges.py``
   :header-rows: 1

   * - Ports
     - x (um)
   * - ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwdata``, ``ahb_hwrite``
     - 20.16 to 264.96
   * - ``clk_ahb``, ``rst_ahb_n``
     - 267.84, 270.72
   * - ``mbist_done``, ``mbist_en``, ``mbist_fail``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - 378.24 to 504.96
   * - ``tmg_bc0``, ``tmg_bx_strobe``, ``tmg_orbit_reset``, ``tmg_trigger``
     - 681.12 to 689.76
   * - ``clk_core``, ``rst_core_n``
     - 1,303.20, 1,306.08
   * - ``daq_tdata``, ``daq_tlast``, ``daq_tready``, ``daq_tvalid``
     - 1,392.48 to 1,490.40

Power
-----

Each rail enters through six TopMetal2 taps, three on the north edge and three
on the south edge, at the same x on both. A tap is a widened end of a TopMetal2
trunk and runs from the die edge to the rail's TopMetal1 bar. Join your grid
to every tap on TopMetal2. The block has no other supply pin, and its TopMetal1
bars and trunks must not be touched from outside.

.. list-table:: Taps, from ``scripts/power_taps.py``
   :header-rows: 1

   * - Rail
     - Centres, x (um)
     - Width
     - Depth from the edge
     - Current of each tap
   * - ``VDD``
     - 170.04, 710.04, 1,190.04
     - 32.00 um
     - 38.58 um
     - 28.4 mA
   * - ``VSS``
     - 320.04, 800.04, 1,340.04
     - 32.00 um
     - 18.50 um
     - 28.4 mA

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power over the top's power window (run top-21)
     - 204.5 mW at the typical corner, 1.20 V
   * - Current of a rail
     - 170.4 mA, 213.0 mA at 1.25 times that power

Each VDD tap carries four slits (TopMetal2 slit, 134/24) in the GDS, 3 um
wide and 9.51 um long, from 1 um to 22 um in from the die edge, since
the kit allows TopMetal2 no wider than 30 um without a slit; the VSS taps are
too shallow to need them. The LEF pins show each tap whole. Where your own
TopMetal2 joins a tap and forms a plate over 30 um wide, that plate needs its
own slits.

The current column assumes that the six taps of a rail share the current
equally, which the drop analysis does not report tap by tap. At 1.25 times the
window's power each tap carries about 35.5 mA.

Routing over the block
----------------------

Nothing may be routed over the block, on any layer. The top routes its own
signals on Metal1 to Metal5 outside the partitions, the partitions fill those
layers inside, the grid takes TopMetal1 and TopMetal2, and the merged GDS
already carries metal fill on every layer: the top's own area on Activ to
TopMetal1, and TopMetal2 over the whole die up to 66%. The abstract therefore
blocks Metal1 to TopMetal2 over the whole outline. Its pins lie inside that
obstruction, which is not cut around them, so your router must be allowed to
reach a pin through its own block's obstruction at the die edge. Keep your
own fill out of the outline.

Clocks
------

``clk_core`` (137.5 MHz) enters on the south edge under the spine and reaches
every register of both levels and the SRAMs. ``clk_ahb`` (50 MHz) reaches the
85 registers of the AHB slave. The two clocks are asynchronous to each other.

.. list-table:: Arrival at the registers' clock pins, flat over both levels,
   without derates, from ``flow/handoff_arcs.tcl``
   :header-rows: 1

   * - Corner
     - ``clk_core``, earliest to latest (mean)
     - ``clk_core`` skew
     - ``clk_ahb``, earliest to latest (mean)
     - ``clk_ahb`` skew
   * - slow
     - 1.617 to 1.818 ns (1.713)
     - 0.201 ns
     - 0.293 to 0.310 ns (0.301)
     - 0.017 ns
   * - typical
     - 1.043 to 1.189 ns (1.122)
     - 0.146 ns
     - 0.204 to 0.216 ns (0.210)
     - 0.012 ns
   * - fast
     - 0.719 to 0.843 ns (0.789)
     - 0.124 ns
     - 0.154 to 0.165 ns (0.160)
     - 0.011 ns

The ``clk_core`` figures count 9,808 register clock pins of both levels, the
SRAMs' among them. Skew here is the spread of arrivals
between any two of them, not only between registers that talk to each other.

Port budgets
------------

The budgets are the time that your logic outside the block may take, from the
clock's mean arrival at the block's registers, on the given clock. The block's
constraints take the input drive of a ``sg13g2_buf_4`` and a load of 10 fF on
every output. Every budget has a minimum of 0 ns.

.. list-table:: From ``constraints/top/``
   :header-rows: 1

   * - Ports
     - Clock
     - Functional and BIST modes
     - Scan shift
   * - ``rx_data`` (in)
     - ``clk_core``
     - 3.3 ns
     - 16.0 ns
   * - ``tmg_*`` (in)
     - ``clk_core``
     - 4.0 ns
     - 16.0 ns
   * - ``dec_*`` (out)
     - ``clk_core``
     - 3.6 ns
     - 16.0 ns
   * - ``daq_tready`` (in), ``daq_tdata``, ``daq_tvalid``, ``daq_tlast`` (out)
     - ``clk_core``
     - 2.9 ns
     - 16.0 ns
   * - ``ahb_*`` (in and out)
     - ``clk_ahb``
     - 10.0 ns
     - 16.0 ns
   * - ``scan_en``, ``test_mode``, ``mbist_en``, ``rst_core_n``,
       ``scan_in[18:0]`` (in), ``mbist_done``, ``mbist_fail``,
       ``scan_out[18:0]`` (out)
     - ``clk_core``
     - 3.6 ns
     - 16.0 ns
   * - ``rst_ahb_n``, ``scan_in[19]`` (in), ``scan_out[19]`` (out)
     - ``clk_ahb``
     - 3.6 ns
     - 16.0 ns

Paths between the two clocks stay inside the block and are bounded there to
7.0 ns. In scan shift both clocks run at 25 MHz (40 ns).

Resets
------

Both resets are active low and asserted asynchronously. At power-up you must
assert them together, since each domain's half of the AHB bridge starts
unknown until its own reset has acted. Later either can be asserted alone.
Hold each low for at least 4 cycles of ``clk_ahb`` (80 ns). After
``rst_core_n`` rises the core logic leaves reset at the second rising edge of
``clk_core`` and all 16 links two cycles later. After ``rst_ahb_n`` rises the
first AHB address phase that the slave takes is the one that ends at the third
rising edge of ``clk_ahb``, so your AHB master must not start a transfer before
then.

Scan
----

The block has 20 scan chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
15 run through the partitions, four to each (``u_quad`` n/4), and chains 16 to
19 through the top's own registers.

.. list-table:: Chains of the final netlists, traced by ``make scan-flush-top``
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Clock
   * - 0 to 15
     - 418
     - ``clk_core``
   * - 16, 17
     - 1,035
     - ``clk_core``
   * - 18
     - 1,034
     - ``clk_core``
   * - 19
     - 85
     - ``clk_ahb``

To shift, hold ``scan_en`` and ``test_mode`` high and both resets high, and
clock both clocks at 25 MHz or slower. ``scan_en`` also opens every clock gate.
In test mode the reset synchronizers pass the reset pins straight to the
flip-flops, so a reset edge during shift clears the chains. In functional use
hold ``scan_en`` and ``test_mode`` low.

Memory BIST
-----------

A BIST run starts at a rising level of ``mbist_en``, sampled on ``clk_core``,
or at a write of 1 to ``CTRL.BIST_START`` over AHB. The run refuses new
triggers, drains any event in progress, stops every link and runs March C- on
all 16 SRAMs, first with a solid and then with a checkerboard background.
When it ends, ``mbist_done`` rises and stays high until the next run starts.
Read ``mbist_fail`` while ``mbist_done`` is high: it is high if any SRAM
failed. The ``BIST_FAIL`` register gives one sticky flag for each SRAM (bit n
for link n). The run re-arms every link without sending an event. Hold
``scan_en`` and ``test_mode`` low during a run, since the BIST mode's timing
assumes them low.

SRAM model
----------

Each link has one ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (256 words of 48 bits,
with BIST ports). Timing and power rest on the kit's own Liberty views of this
SRAM (``libs.ref/sg13g2_sram/lib`` of the kit), at 1.08 V and 125 C, 1.20 V
and 25 C, and 1.32 V and -55 C. The flow platform's copy of these views limits
the load on ``A_DOUT`` to a value that no wire meets, so it is not used.
Simulation of the netlists uses the kit's Verilog model of the SRAM. The
project's bench wraps it (``tb/lsm_sram_model.sv``) so that SRAMs can fail on
request; without a fault plusarg the wrapper is the kit's model.

Sign-off
--------

Both levels were signed off by ``make signoff`` from a clean checkout of
commit ``407ec7a`` (layouts of runs quad-16 and top-21): SIGNOFF PASS at both
levels, with the project's own checks passing on the same layouts (record
``runs/release_1_2.rst``). The views and reports of this page come from ``make
handoff`` in the same checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lsm_quad``
     - ``lsm_top``
   * - Setup and hold slack
     - +0.656 ns, +0.038 ns
     - +0.370 ns, +0.088 ns
   * - Power over the level's power window
     - 46.5 mW
     - 204.5 mW
   * - Static drop, VDD and VSS
     - 0.225%, 0.065%
     - 0.424%, 0.479%
   * - Global Metal2 density of the merged GDS
     -
     - 35.64% (kit minimum 35%)

Release 1.2 passed the sign-off command's release bars on the same layouts:
SIGNOFF PASS on ``lsm_quad`` and on ``lsm_top``.
