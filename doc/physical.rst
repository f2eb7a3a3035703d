Physical design
===============

The partition ``lsm_quad`` is hardened once and placed four times under
``lsm_top``. It holds four SRAMs of 596.48 x 118.78 um, two along its north edge
and two along its south edge, and the logic of its four links in the corridor
between them. Raw links enter on the west edge and decoded links leave on the
east edge, so the 160-bit flow of each row of links runs west to east through
the corridor and never crosses an SRAM.

Building the partition
----------------------

Every stage is one Tcl script under ``flow/`` and leaves a database and a DEF
under ``build/lsm_quad/``. A stage is redone only when the content of one of
its inputs changes, because each stage depends on a stamp that holds the hashes
of its inputs and is rewritten only when they differ. Thread counts are pinned
to four, so a run repeats exactly. The README in the tools folder lists the
tool behind each step.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-quad``
     - ``1_synth.v``, the partition synthesized on its own
   * - ``make synth-top``
     - ``build/lsm_top/1_synth.v``, the top with ``lsm_quad`` as a black box
   * - ``make floorplan-quad``
     - ``2_1_floorplan``, ``2_2_scan`` and ``2_3_pdn`` (die, SRAMs, pins, scan cells, grid)
   * - ``make place-quad``
     - ``3_place`` (global placement with timing, scan chains, repair, detailed placement)
   * - ``make check-floorplan``
     - the placed partition held to the targets below
   * - ``make cts-quad``
     - ``4_cts`` (spare cells, clock tree, SRAM clock balance, setup and hold repair)
   * - ``make route-quad``
     - ``5_1_grt`` and ``5_2_route`` (diodes, global route, antenna and timing repair, decap,
       detailed route, fill cells)
   * - ``make eco-quad``
     - ``5_3_eco``, the routed database with the router's last violations mended
   * - ``make finish-quad``
     - ``6_final`` database, DEF, netlist, SDC and SPEF
   * - ``make handoff-quad``
     - ``6_final.gds`` (merged and filled) and the views under ``build/lsm_quad/views/``
   * - ``make checks-quad``
     - the routed partition held to its utilization, decap and spare-cell targets
   * - ``make equiv-final-quad``
     - the routed netlist proved equal to the RTL, as ``make equiv-quad`` does for the placed one
   * - ``make signoff-quad``
     - the hand-off, the checks, the equivalence proof and the full sign-off run of ``lsm_quad``
   * - ``make ci-flow``
     - everything above, the equivalence check and the early sign-off of both levels

Settings live in ``flow/settings.tcl``, one group for each stage. The top's
stages are added by ``flow/top.mk``, which the Makefile includes and which
uses the same variables (``BUILD``, ``THREADS``, the kit views and the
``run_stage`` macro).

Partition floorplan
-------------------

Width
~~~~~

The SRAMs set the width. Two of them side by side, with their 20 um halos
meeting in a 40 um gap, need 2 x 596.48 + 40 = 1,232.96 um. Rounded up to
whole sites of 0.48 um this gives a core 1,233.12 um wide. The SRAMs sit flush
with the core's west and east edges, so no rows are lost beside them, and the
gap between the two SRAMs of a row is 40.16 um. The die adds 4.8 um on each
side (ten sites) and one row (3.78 um) at the top and bottom, for the pins.

Height
~~~~~~

Utilization is the standard-cell area over the core area less the SRAM
footprints, counting every placed cell but fill and decap. The target is 52%
on the routed partition. The corridor is sized from the cell area measured on
the routed partition of run quad-14, since scan, the clock tree, repair, hold
cells, spares and diodes are all in that figure:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Routed standard-cell area, fill and decap left out (run quad-14)
     - 205,600 um2
   * - Placeable area at 52%
     - 205,600 / 0.52 = 395,385 um2
   * - SRAM footprints
     - 4 x 596.48 x 118.78 = 283,397 um2
   * - Core height
     - (395,385 + 283,397) / 1,233.12 = 550.5 um, rounded up to 146 rows: 551.88 um
   * - Die
     - 1,242.72 x 559.44 um (695,227 um2)
   * - Corridor between the halos
     - 551.88 - 2 x 118.78 - 2 x 20 = 274.32 um

An earlier outline was sized from the first synthesis area times a growth
of 1.40, and routed at 50.0%. The run record *Partition growth* gives that
history. The floorplan script reads the area from ``QUAD_ROUTED_CELL_AREA``,
so the die stays put while the RTL changes. ``make checks-quad`` holds the
routed utilization to 51% to 53%, so a change that moves the cell area by
more than about 2% shows there, and the setting is then measured again.

SRAMs and halos
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lane
     - Place
     - Orientation
     - Pin edge
   * - 0
     - north-west
     - R0
     - south, towards the corridor
   * - 1
     - north-east
     - R0
     - south
   * - 2
     - south-west
     - MX
     - north
   * - 3
     - south-east
     - MX
     - north

The SRAM's signal pins are all on its bottom edge, so R0 in the north row and
MX in the south row turn every pin edge towards the corridor, where the read
data registers sit. The script finds the SRAMs by their master and takes them
in name order as lanes 0 to 3. Each SRAM gets a hard placement blockage 20 um
wide around it, and the rows under SRAMs and halos are cut.

Pins
~~~~

All signal pins are on Metal3, between the two halos.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, north to south
     - Pitch
   * - west
     - ``rx_data[0]`` to ``rx_data[159]``
     - 1.79 um
   * - east, north half
     - link 0 (``dec_data[31:0]``, ``dec_k[3:0]``, ``dec_valid[0]``, ``dec_err[0]``),
       link 1, then the ``sp_`` outputs
     - 0.95 um
   * - east, middle
     - ``clk_core``, at the die's mid-height (y = 285.39 um)
     -
   * - east, south half
     - ``sp_rst_n`` and the ``sp_`` inputs, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``, then links 2 and 3
     - 0.99 um

Routing is held to Metal1 to Metal5. TopMetal1 carries only the grid and the
supply pins, and TopMetal2 is left to the top.

Scan
~~~~

Synthesis maps every flip-flop to ``sg13g2_dfrbpq_1``. After the floorplan,
each one is replaced by ``sg13g2_sdfrbpq_1`` under the same name, with its
scan enable on ``scan_en``. After global placement the flip-flops are cut by
height into four strips, one for each ``scan_in`` port, and each strip is
walked east to west and back in bands of about 40 um, so every chain starts and
ends near the scan ports on the east edge. The four chains hold 416 flip-flops
each.

Partition power grid
--------------------

The grid has no ring. Its supply pins are the TopMetal1 straps, which the top
joins from its TopMetal2 trunks. In the partition's own coordinates the straps
run the full height of the die, centred at x = 19.8 + 60k um for VDD (21 straps)
and x = 49.8 + 60k um for VSS (20 straps).

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
     - Role
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um
     - cell supply
   * - Metal5
     - horizontal straps, VDD then VSS 7 rows higher
     - 1.2 um
     - 52.92 um (14 rows)
     - cross the SRAMs' Metal4 supply pins
   * - TopMetal1
     - vertical straps, VDD and VSS 30 um apart
     - 4.0 um
     - 60 um
     - supply pins of the partition

The rails join TopMetal1 through via stacks where the straps cross them, and
Metal5 joins TopMetal1 where they cross. Each Metal5 strap lies between two
rails, a whole number of rows away from the core's lower edge, because a strap
over a rail would block that rail's via stack to the other net's TopMetal1
strap. For the same reason the straps are 1.2 um wide, which leaves room for
the stacks on both sides.

The SRAMs' supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run upright on
Metal4. ``VDDARRAY!`` is joined to ``VDD``. A macro grid drops a Via4 wherever
a Metal5 strap of the same net crosses one of these pins, which gives each pin
two or three straps over each SRAM. The grid script fails if any supply pin of
a cell or SRAM is off its net or an SRAM pin has no via.

The static drop allowed at each level is 0.8% at the workload power, half of
the specification's 1.6%. The sign-off run on the routed partition feeds each
TopMetal1 strap at five heights, where the top's TopMetal2 trunks drop onto it,
and measures 0.078% (0.93 mV) at the workload power of 42.5 mW.

Clock
-----

``clk_core`` enters at the middle of the east edge, next to the spine where
the top's trunk runs north. The partition has one clock and eight clock gates
(``sg13g2_slgcp_1``): one for each SRAM and one for each link's capture logic.
Placement times the clock as ideal. The tree stage builds it from the clock
pin with leaf clusters of at most eight sinks, because the Liberty fanout limit
of 8 holds on clock nets too, and with its skew bounded to 0.15 ns. Its
insertion delay goes into the partition's timing view, against which the top
balances its own tree.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sinks
     - 1,672 (flip-flops, spare flip-flops, clock gates)
   * - Clock buffers and inverters
     - 270
   * - Latency at the slow corner
     - 0.86 to 1.01 ns
   * - Skew reported by the builder
     - 0.156 ns

The builder reaches each SRAM through its gate's branch 0.08 to 0.11 ns
before the registers that launch into the SRAM's data inputs, which takes that
time from the writes' setup. The stage measures both arrivals and puts a
buffer in front of the SRAM's two clock pins (``A_CLK``, ``A_BIST_CLK``) until
the SRAM is no earlier than the mean of its launching registers less 0.03 ns.
The report ``4_cts_balance_sram_clocks.rpt`` lists the arrivals.

Once the tree is built, the stage reads the constraints again, so that the
port budgets count from the tree's mean arrival, and repairs setup and then
hold. Timing is read in four scenes: the functional and the shift mode, each
at the slow and the fast corner. The shift mode is loaded because the scan
paths from one flip-flop's output to the next one's ``SCD`` are short and are
timed only there. Hold is repaired to a margin of 0.1 ns in every scene,
because the SRAMs' data inputs have hold times of up to 0.85 ns and the
margin covers the gap between the estimates and the extracted layout.

Spare cells
-----------

Fourteen groups of spare cells stand on a grid over the corridor, seven
columns 176 um apart in two rows, so that no cell is farther than 150 um from
a group. Each group holds two each of ``nand2``, ``nor2``, ``inv`` and ``buf``,
one each of ``mux2``, ``a21oi``, ``o21ai``, ``xor2`` and ``and2``, and one
``dfrbpq`` flip-flop. Every input is tied low through a ``sg13g2_tielo`` of its
own group, eight pins to a tie cell at most. The spares and their tie cells are
``dont_touch``, except the flip-flops, which the tree builder would refuse.
The instances are named ``spare_GROUP_INDEX``, and an ECO finds them by that
name.

Routing
-------

Before global routing, a ``sg13g2_antennanp`` diode is placed beside each
input pin (223 of them). The partition's abstract carries no antenna values,
so a long wire of the top that ends on one of these pins is protected only by
this diode. Signals route on Metal1 to Metal5 on tracks of 0.48 um by 0.42 um.
The global router's capacity is reduced by 0.9 on Metal1, which keeps its
tracks for pin access, 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. Antennas are repaired on the global routes with a ratio margin of 30%,
and timing is repaired again on their parasitics.

Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) fill every gap of four
sites and more before detailed routing, because decap placed after routing can
break the Metal1 spacing rule. Plain fill cells take the narrower gaps after
routing. The detailed route runs on eight threads.

The router can leave a few violations, and its cure of antennas does not
always run to the end. The ECO stage (``flow/quad_eco.tcl``) works on the
routed database: it takes the plain fill cells out, reroutes the nets named
in the router's checker, repairs the antennas on the detailed routes with
bridges and diodes, routes again for up to three rounds and fills the rows
again. On the current netlist the route left one Metal1 spacing fault and 41
antenna faults, and the ECO cleared them with 86 bridges in one round.

Fill, GDS and views
-------------------

The GDS is streamed from the final DEF with KLayout, with the kit's layer map
and every LEF named by its full path, and the standard cells' and SRAMs' own
layouts take the place of their LEF views. Pins land on datatype 2 and their
labels on datatype 25, which the sign-off decks read. Fill is then added to
the partition's own layers as shapes of its top cell:

.. list-table::
   :header-rows: 1

   * - Layers
     - Fill
     - Kept clear of
   * - Activ, GatPoly
     - 3.4 um squares, 5.0 x 1.4 um bars
     - every cell outline by 1.5 um
   * - Metal1 to Metal5
     - 3.5, 2 and 1 um squares, 0.45 um apart
     - drawn metal by 0.5 um, the SRAMs on Metal1 to Metal4
   * - TopMetal1
     - 5 x 10 um bars
     - the supply straps by 3 um

Fill stays 2 um inside the die edge, where the top's wires meet the pins.
TopMetal2 is the top's. The kit's density deck run on the partition alone
passes every rule of these layers but two, the global minimum of 35% on
Metal2 (29.7%) and Metal3 (32.5%). The routing in the corridor leaves too
little room on those layers, and their global density is judged on the top's
merged GDS, where the spine, the south strip and the margins can be filled
densely. The top's own area is only a third of the die, so the partition's
Metal2 must reach about 29% for the die's 35%. With 1 and 3.5 um squares
0.6 um apart it reached 27.2%, and the merged die 33.8%.

The views for the top are written from ``6_final`` in one session for each
corner, because with several corners loaded every view gets the slow
clock-to-output. The constraints are read without their ``set_driving_cell``
lines, so that no view folds the input buffer into its arcs, and each view
reads the final layout's parasitics of its corner: ``6_final.slow.spef`` and
``6_final.fast.spef`` for the slow and fast views, ``6_final.spef`` for the
typical one (see `Timing of the routed stages`_).

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/lsm_quad/``
   * - GDS, merged and filled
     - ``6_final.gds``
   * - Netlist, constraints, parasitics
     - ``6_final.v``, ``6_final.sdc``, ``6_final.spef`` (nominal),
       ``6_final.slow.spef``, ``6_final.fast.spef``
   * - Abstract
     - ``views/lsm_quad.lef``
   * - Timing views
     - ``views/lsm_quad.slow.lib``, ``views/lsm_quad.typ.lib``, ``views/lsm_quad.fast.lib``

Checks of the routed partition
------------------------------

``make checks-quad`` holds the routed DEF to the targets that the sign-off
command does not measure, and ``make checks-quad-bad`` shows that each check
refuses a small bad case under ``tests/cases/``. A check that cannot read its
input ends with exit code 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Routed partition
   * - ``scripts/check_utilization.py``
     - cells but fill and decap over the core less the SRAMs, 51% to 53%
     - 52.0%
   * - ``scripts/check_decap.py``
     - decap at least 60% of the filler area
     - 89.9%
   * - ``scripts/check_spares.py``
     - spares at least 1.5% of the instances, inputs tied off, no cell over
       150 um from a group
     - 1.54% (196 of 12,730), 122.7 um

The constraints set no slew limit on the clock paths, so the clock slew is
judged by the sign-off command's own limit alone.

Partition budgets
-----------------

The partition's port delays count from the mean clock arrival at its
registers, as the top's do. At 7.2727 ns with 0.22 ns of setup uncertainty,
7.05 ns is left between a launching and a capturing register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
     - Derivation
   * - ``rx_data``
     - 3.5 ns
     -
     - The top's 3.3 ns input budget, plus 0.2 ns for the wire across the
       top's west margin, the antenna diode at the partition pin and the offset
       between the two levels' clock arrivals. The partition keeps 3.55 ns for
       the buffers and the input register, and uses 0.84 ns of it when placed.
   * - ``dec_*``
     -
     - 4.0 ns
     - The top's 3.6 ns output budget, plus 0.4 ns for the buffered wire across
       the 20 um channel and the 220 um spine to the top's east pins. The
       partition keeps 3.05 ns from its output register to its pin, and uses
       2.23 ns of it when placed.
   * - ``sp_*``
     - 3.5 ns
     - 3.5 ns
     - Every ``sp_`` signal runs from a register to a register with only wire
       and buffers between, and each side holds one register and up to about
       500 um of wire, so the 7.05 ns is split evenly. On the placed partition
       the slowest input reaches its register 0.25 ns after the pin and the
       slowest output (``sp_locked[0]``) takes 2.37 ns from its clock edge. The
       top's side, a spine register and its wire, is estimated at about 1.1 ns.
   * - ``scan_*``, ``test_mode``
     - 5.6 ns
     - 5.6 ns
     - The top's 3.6 ns for test ports on the south edge, plus 2.0 ns for up to
       3.5 mm of buffered wire to the northern partition.

In scan shift every port has 16 ns both ways and the test ports 18 ns, at the
40 ns shift clock. Every input has a minimum delay of 0 ns, so hold at the
partition's input registers is met without help from the top. Each input is
driven by ``sg13g2_buf_4`` and each output drives 10 fF, as at the top.

Top-level constraints
---------------------

The top's port budgets are the specification's and stand in its locked limits.
The constraints are arranged by clock under ``constraints/clocks/`` and by
interface under ``constraints/top/``, and each mode file (``lsm_top.func.sdc``,
``lsm_top.shift.sdc``, ``lsm_top.mbist.sdc``) sources them after its clocks,
derates, boundary and case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 0
     - ``clk_core`` 7.2727 ns, ``clk_ahb`` 20 ns
   * - ``shift``
     - ``scan_en`` 1, ``test_mode`` 1
     - both 40 ns
   * - ``mbist``
     - ``mbist_en`` 1, ``scan_en`` 0, ``test_mode`` 0
     - as in ``func``

The paths between ``clk_core`` and ``clk_ahb`` get a ``set_max_delay`` of
7.0 ns with ``-ignore_clock_latency`` both ways, and their hold checks are
dropped with ``set_false_path -hold``. No full false path or clock group is
used, so every crossing keeps a bound. Chain 19 of the top's scan ports and
``rst_ahb_n`` are timed against ``clk_ahb``, and the other test and reset
ports against ``clk_core``.

Top floorplan and power grid
----------------------------

The top ``lsm_top`` stacks the four partitions north to south against its west
edge, ``u_quad0`` at the north, all in R0. Raw links come in through a narrow
west margin straight into each partition's west edge, decoded links leave each
partition's east edge and cross the spine to the east pins, and the spine
carries the ``sp_`` buses between each partition and the top's own logic in
the south strip. Power comes in at the north and south edges only.

Building the top
~~~~~~~~~~~~~~~~

The top's stages are in ``flow/top.mk`` and its settings in
``flow/top_settings.tcl``. They read the top's synthesized netlist and the
partition's own views under ``build/lsm_quad/views/``, the same ones that the
sign-off command reads, so make routes the partition and writes its views
before it starts the top. To work on the top before the partition is routed,
``make views-quad`` writes early views under ``build/lsm_quad/abstract/``, one
corner a session, from the partition's clock tree stage (or its placement, if
it has no tree yet), from its constraints without the port driving cells, and
``EARLY_VIEWS=1`` builds the top on them. The early abstract blocks every layer
that the partition uses over its whole die, so such a top differs from the
signed-off one from its grid on.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make views-quad``
     - ``build/lsm_quad/abstract/``: ``lsm_quad.lef`` and ``lsm_quad.slow.lib``,
       ``.typ.lib`` and ``.fast.lib``
   * - ``make floorplan-top``
     - ``2_1_floorplan``, ``2_2_scan`` and ``2_3_pdn`` under ``build/lsm_top/``
       (outline, partitions, pins, regions, scan cells, grid)
   * - ``make place-top``
     - ``3_place`` (global placement with timing, scan chains 16 to 19,
       repair, detailed placement) and its reports
   * - ``make image-top``
     - ``reports/3_place.png``, a picture of the placed top
   * - ``make cts-top``
     - ``4_cts`` (spare cells, both clock trees, setup and hold repair)
   * - ``make grt-top``
     - ``5_1_grt`` (diodes at the partitions, global route, timing and antenna
       repair, decap and fill cells)
   * - ``make route-top``
     - ``5_2_route`` (detailed route)
   * - ``make eco-top``
     - ``5_3_eco`` (hold repair on the extracted layout) and
       ``reports/5_3_eco_timing.rpt``
   * - ``make finish-top``
     - ``6_final.odb``, ``.def`` and ``.v``, the merged GDS
       ``6_1_merged.gds`` and the filled ``6_final.gds``
   * - ``make timing-top``
     - the parasitics (``STAGE.spef``, ``STAGE.slow.spef``,
       ``STAGE.fast.spef``) and ``reports/STAGE_timing.rpt`` of ``5_2_route``,
       ``5_3_eco`` and ``6_final``; ``make timing-quad`` the same for the
       partition
   * - ``make image-route-top``
     - ``runs/lsm_top_route.png``, a picture of the routed top
   * - ``make checks-top``
     - the top's own checks (see *Checks of the top*), and ``make
       checks-top-bad`` shows each of them refusing a bad input
   * - ``make signoff-top``
     - the top's full sign-off under ``build/lsm_top/signoff/``, after the
       partition's own run, whose report is copied only if it judged the GDS
       that the top merged (``QUAD_SIGNOFF`` names the folder of that run)

Outline
~~~~~~~

The outline follows from the partition's abstract (1,242.72 x 559.44 um), so
it moves with the partition. You change the margins in the settings file.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Derivation
   * - West margin
     - 30.24 um
     - 30 um rounded up to whole sites. It holds the 640 raw-link input
       buffers at their partitions' height and a supply pair of its own.
   * - Channels between partitions
     - 22.68 um
     - 20 um, raised so that the partitions step by whole rows (582.12 um, 154
       rows) and their pins land on the top's tracks. The specification allows
       40 um. No rows are left in the channels.
   * - Spine
     - 220 um, after a 20 um gap east of the partitions
     - At the strip's end the spine carries 4 x 129 ``sp_`` wires and the
       partitions' scan and test wires, about 550 in all, on 916 vertical
       tracks of Metal2 and Metal4 (60%). The decoded links cross it on the
       horizontal layers at their partition's height.
   * - South strip
     - 394.46 um of rows under the stack
     - 380 um planned, plus the rounding of the core to whole rows
   * - Power bands
     - 41.58 um at the north and south edges
     - 40 um rounded to 11 rows, so that the core starts on the row grid
   * - Die
     - 1,512.96 x 2,793.42 um (4,226,320 um2)
     - 30.24 + 1,242.72 + 20 + 220 wide; 2 x 41.58 of bands and a core of
       2,710.26 um (717 rows) high

The rows come within 4 um of the partitions' east and west edges, which puts
the first TopMetal1 strap of the spine over them. Above and below each
partition the rows stop 10 um away.

Pins
~~~~

The link pins are placed by following each top port's net to the partition
pin that it reaches and putting the port at that pin's height, so the links
keep the partition's order (link 0 at the north) and run straight. South-edge
pins sit on Metal2 at a pitch of 2.88 um, in groups placed under the logic they
serve.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``rx_data``, each at its partition pin's height
     - Metal3
   * - east
     - ``dec_data``, ``dec_k``, ``dec_valid``, ``dec_err``, each at its
       partition pin's height
     - Metal3
   * - south, west to east
     - ``ahb_*``, ``clk_ahb`` and ``rst_ahb_n`` from x = 20 um; ``scan_*``,
       ``test_mode`` and ``mbist_*`` from a quarter of the width; ``tmg_*``
       near the middle; ``rst_core_n`` and ``clk_core`` under the spine;
       ``daq_*`` ending 20 um from the east corner
     - Metal2

Placement regions
~~~~~~~~~~~~~~~~~

Synthesis names only registers, so the regions hold whole groups rather than
single units. Each spine stage ``u_spineN`` is fenced in a column 60 um wide
along its partition's pin edge, from 10 um below to 10 um above the
partition, so that every ``sp_`` bus has its one register beside the partition
it serves. The rest of the spine is left to the decoded-link buffers and the
repeaters of the long buses. Every other cell of the netlist is fenced in the
south strip. Port buffers, the placer's buffers and repair buffers join the
region they are placed in, and those left in a power band by the south pins
join the strip. Inside the strip the placer follows the pins and the data
flow: on the placed top the drain arbiter lies under the spine (x = 1,306 um
on average), the coordinator near x = 1,020 um with the register bank's
trigger settings beside it, the trigger units near x = 600 um and the AHB
slave's registers between x = 310 and 450 um, nearest the AHB pins.

Scan chains 0 to 15 pass the top as wires to the partitions. The top's own
flip-flops are stitched after global placement: those on ``clk_core`` into
chains 16 to 18, cut by height and walked in bands of 40 um, and those on
``clk_ahb`` into chain 19. A chain that would end on the first stage of a
synchronizer starts with it instead.

Power grid
~~~~~~~~~~

Each rail enters through six TopMetal2 taps, three at each edge. In each
band a TopMetal1 bar for each rail runs east to west and spreads the taps'
current into the trunks. TopMetal2 trunks run north to south over the whole
height, one above each TopMetal1 supply strap of the partitions, with TopVia2
along the strap, and the same pattern continues over the spine. The spine, the
strip and the west margin have their own rails, Metal5 straps and TopMetal1
straps under the trunks, which end at the core edge. The trunks run against
TopMetal2's preferred direction, so the grid script draws trunks, bars, taps
and the top's TopMetal1 straps as special wires and lets the grid generator
make the vias and the rails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch or place
   * - TopMetal1, bands
     - bars, VSS outer (2 to 18.5 um from the edge), VDD inner (3 um from the
       core), 3.58 um apart
     - 16.5 um
     - one a rail at each edge
   * - TopMetal2
     - trunks over the 41 partition straps and 8 more over the spine
     - 18 um
     - 30 um, VDD and VSS alternating (60 um a rail)
   * - TopMetal2, margin
     - one VDD and one VSS trunk at x = 5 and 17 um
     - 6 um
     - 6 um apart
   * - TopMetal2, taps
     - widened trunk ends from the die edge to their bar
     - 32 um
     - VDD at x = 170.04, 710.04 and 1,190.04 um, VSS at 320.04, 800.04
       and 1,340.04 um, at both edges
   * - TopMetal1, own rows
     - straps under every trunk, in the strip and full height in the spine
       and margin
     - 6 um (4 um in the margin)
     - as the trunks
   * - Metal5, own rows
     - horizontal straps between rails, stopping 2 um off each partition
     - 2.0 um
     - 37.8 um (10 rows)
   * - Metal1, own rows
     - rails
     - 0.44 um
     - 3.78 um

Every trunk crosses both bars and has vias only to its own rail's bar. The
taps stand near the middle of each third of the edge, VDD one rail pitch west
of it and VSS one pitch east, so that no two taps are neighbours and each can
widen to 5 um from the next trunk. The taps are the only supply pins of the
top, and the partitions join the trunks through a macro grid that holds
nothing but the TopMetal1 to TopMetal2 connection. Widened, each tap is 32 um
wide, over the kit's 30 um of TopMetal2 without a slit, so the VDD taps, which
are 38.58 um deep, carry slits in the GDS (*Top fill and GDS*).

The grid generator cuts the Metal5 straps only where a partition's abstract
shows Metal5 at their height. Elsewhere they crossed the partition and passed
within 0.42 um of its Metal5 fill, which the kit's M5Fil.c forbids; the
sign-off runs judge the partition as a black box and did not show it, and a
release run that read the partition flat found 5,630 such places. The grid
script therefore cuts every supply shape of the top below TopMetal1 back to
2 um off each partition, and stops if a shape or a via of the top is left
there. Over a partition only the trunks and their TopVia2 belong to the top.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

TopMetal2 lines wider than 5 um must keep 5 um from each other where they run
side by side for more than 50 um (the kit's TM2.bR). The partition's strap
pitch leaves 30 um between neighbouring trunks, so 18 um trunks keep 12 um,
and the margin pair keeps 6 um. The trunks then cover 60% of TopMetal2 over the
partitions, inside the kit's density window of 25 to 70%. The taps run beside
the other rail's trunks for under 40 um. The grid script measures every pair
of TopMetal2 shapes that it drew and fails on any pair closer than 5 um over
more than 50 um. On the current grid the narrowest such gap is 6.00 um.

IR drop
~~~~~~~

The top may lose 0.8% of the supply (9.6 mV at 1.2 V) on each rail at the
workload power, since the partition takes the other 0.8% of the
specification's 1.6%. The grid is sized for 330 mW (275 mA): four partitions
at an estimated 75 mW each (52 mW on the placed partition before its clock
tree, at an input activity of 0.5) and 30 mW of the top's own cells. Fed from
both bands, 25 trunks a rail of 18 um (0.0145 ohm a square over 2,800 um)
lose about 3.1 mV to the middle of the stack, and each tap feeds about 46 mA
into 250 um of bar on either side, which loses about 3.7 mV. That leaves about
2.8 mV for the vias and the top's own rows.

An estimate of the drop on the placed top, with that partition power at one
node of each partition and the top's cells at an input activity of 0.5, gave
7.1 mV (0.59%) on VDD and 7.5 mV (0.63%) on VSS at the partitions. The worst
VSS figure, 12.2 mV (1.01%), lies at the drain arbiter's clock gate, which
drives 602 flip-flops until the clock tree is built. These are estimates
before the tree and routing. The sign-off run measures the drop on the routed
top with the workload's activity.

Placed top
~~~~~~~~~~

With the placed partition's views the top reaches a WNS of -0.165 ns and a TNS
of -0.179 ns at the slow corner, against -0.36 ns allowed at placement (5% of
the period). The two failing endpoints are ``scan_out[0]`` and ``scan_out[1]``
in functional mode, which run 2.8 mm from ``u_quad0`` to the south edge on
2.6 ns of buffered wire against the partition's 2.0 ns budget for it. The
worst path between registers has 1.01 ns of slack. The strip is 40.1% full.

With the routed partition's views the placed top now meets setup, with a WNS
of +0.010 ns at the slow corner.

Top clock tree
~~~~~~~~~~~~~~

``clk_core`` enters at the south edge under the spine. Its sinks are the
top's 2,606 flip-flops, seven clock gates and the four partitions' clock pins,
which stand on the partitions' east edges at mid-height. The partitions' timing
views carry their own tree's insertion delay (about 1.0 ns at the slow corner)
as clock-tree path arcs, and the tree builder balances the top's registers
against it, so the trunk up the spine reaches each partition pin about 1 ns
before it reaches the top's flip-flops. The builder works with leaf clusters
of eight sinks at most, for the Liberty fanout limit, and a skew bound of
0.15 ns. ``clk_ahb`` gets a tree of its own for the 85 flip-flops of the AHB
slave.

.. list-table::
   :header-rows: 1

   * - Arrival at the slow corner
     - Value
   * - Top's flip-flops
     - 1.81 to 1.89 ns, mean 1.85 ns
   * - Partition clock pins
     - 0.94 to 1.00 ns
   * - ``clk_ahb`` flip-flops
     - 0.44 ns

The spare cells are placed at the start of the stage, before the tree. Every
top cell stands in one of three row areas, the south strip, the west margin
and the spine, and each area gets a grid of groups whose tiles have a
half-diagonal of at most 140 um, so no cell is farther than 150 um from a
group. That gives 8 x 2 groups in the strip, 9 in the margin and 16 in the
spine. Each group holds ``nand2``, ``nor2``, ``inv``, ``buf``, ``a21oi``,
``o21ai``, ``mux2``, a second ``nand2`` and a ``dfrbpq`` flip-flop, with every
input tied low through three ``sg13g2_tielo`` of its own. The 369 spare cells
are 1.68% of the top's 21,977 instances, tie cells, fill and decap left out,
and the farthest cell stands 146 um from a group (run top-21; 1.70% of 21,647
in run top-20). The spares are
``dont_touch``, except the flip-flops. The placement regions are released at
the start of the stage, because the tree's and the repairs' buffers would
otherwise be pushed out of regions they do not belong to.

Once the tree is built, the stage reads the constraints again, so that the port
budgets count from the tree's mean arrival, and repairs setup and then hold
in all three modes at both corners, hold to a margin of 0.1 ns.

The repair does not time a net that case analysis holds constant, so it sees
neither the slew of ``scan_en``, ``test_mode`` and ``mbist_en`` nor the load
of their trees. Left free, its buffer removal stripped the ``test_mode`` tree,
and its sizing left an ``inv_1`` to drive the partitions' ``test_mode`` pins
over 1.8 mm: 2.9 ns of slew against the views' 2.5 ns (runs top-18 and
top-19). The buffers and inverters of these three trees are therefore held
(``dont_touch``) through the repair after the tree and at global route, and
each one that drives a partition pin is first made the strongest of its kind.
Their nets stay free, because the reset's test-mode multiplexer hangs on the
``test_mode`` net and the repair must size it: holding the nets too left the
reset chain 1.67 ns short at global route. With buffer removal off
altogether, a chain of 70 buffers carried the core reset up the spine and
missed recovery in flat timing by 0.196 ns (run top-19); with removal on and
the trees held, the repair removes 997 buffers after the tree and flat timing
met setup by 0.835 ns on the router's parasitics (run top-20), and by
0.368 ns on OpenROAD's extraction (run top-21).

Top routing
~~~~~~~~~~~

Before global routing, a ``sg13g2_antennanp`` diode is placed beside each
partition input pin, just outside the partition's edge, and beside each top
gate input that a partition output drives, 1,808 diodes in all. The
partition's view carries no gate area for the top's checker to weigh these
nets against, so the diodes stand there whatever the checker reports.

The top routes signals on Metal1 to Metal5, and only outside the partitions.
A routing obstruction on Metal1 to Metal5 covers each partition except 2 um
along its west and east edges, where the pins are. The partition's own
routing fills these layers, and its abstract shows only the shapes, with gaps
between them. Without the obstruction the router ran the spine's long buses
over the gaps, which left 164 antenna faults and two spacing faults at pins.
Over a partition only TopMetal2, with the grid's trunks, is the top's.

Global routing uses the partition's layer adjustments. The timing is repaired
again on the global routes, and antennas are repaired with a ratio margin of
30%. Then the rows are filled with decap and fill cells before detailed
routing: ``sg13g2_decap_8`` and ``sg13g2_decap_4`` take every gap of four sites
and more and the one- and two-site fill cells the rest. Decap then covers
97.4% of the filler area. The detailed route runs on six threads and ends with
no violation and no antenna fault.

The ECO stage times the routed top on the route's extracted parasitics of each
corner (see `Timing of the routed stages`_). The resizer judges hold on its
own wire estimates, which can miss a few picoseconds at the partitions' input
pins, so the stage finds every pin within 0.05 ns of hold on the extracted
parasitics and puts a ``sg13g2_dlygate4sd1_1`` in front of it, then takes up
the wires of every net whose pins changed or moved and routes them again. On
an earlier run that was twelve pins. On run top-20, which timed the routed top
without wire parasitics, and on run top-21, with the extracted parasitics of
each corner, no pin lay within the margin and the stage changed nothing.

.. list-table::
   :header-rows: 1

   * - Routed top (``5_3_eco`` of run top-21, extracted)
     - Slow corner
     - Fast corner
   * - Setup, functional and BIST modes
     - +0.368 ns
     - +2.379 ns
   * - Setup, scan shift
     - +5.446 ns
     - +6.402 ns
   * - Hold, every mode
     - +0.326 ns
     - +0.088 ns
   * - Router violations, antenna faults
     - 0, 0
     -

Top fill and GDS
~~~~~~~~~~~~~~~~

``flow/top_gds.py`` streams the final DEF with KLayout, with the kit's layer
map and every LEF named by its full path, and puts the standard cells', the
SRAMs' and the partition's own layouts in place of their LEF views. It refuses
a partition that is still its abstract. ``flow/top_fill.py``, the released
fill step, then fills the top's own area, the die less the four partitions, on
every layer that the kit fills, and TopMetal2 over the whole die. It also draws
the die outline on the boundary layer (189/0), over which the kit's density
rules are judged. ``flow/top_fill_rules.py`` then takes out the released step's
Metal1 to Metal5 fill, fills those layers again by the kit's filler rules, and
cuts slits into the TopMetal2 supply taps. Its output is ``6_final.gds``; the
released step's is ``6_2_filled.gds``.

.. list-table::
   :header-rows: 1

   * - Layers
     - Fill
     - Kept clear of
   * - Activ, GatPoly
     - 3.4 um squares, 5.0 x 1.4 um bars
     - every cell outline by 1.5 um
   * - Metal1 to Metal5
     - 5 um tiles 0.45 um apart, each cut to the free room, nothing under
       1 um wide (``flow/top_fill_rules.py``)
     - drawn metal by 0.45 um, the partitions by 1 um
   * - TopMetal1
     - 5 x 10 um bars
     - drawn TopMetal1 and the partitions by 3.1 um
   * - TopMetal2
     - 5 x 10 um bars, thinned to 66% of the die
     - the trunks and taps by 3.1 um

The released step's Metal1 to Metal5 fill ended in 0.6 and 0.45 um squares,
under the kit's least filler width of 1 um (MxFil.a1), and its passes, which
move the pattern's origin, set some squares closer than the 0.42 um filler
spacing (MxFil.b). The filler-rule step cuts the free room (the top's own area
2 um inside the die edge and 1 um clear of the partitions, less drawn metal
grown by 0.45 um) by a grid of 5 um tiles 0.45 um apart, 5 um being the kit's
largest filler, and opens each piece with a 1 um square, which leaves no part
narrower than 1 um. A piece that still breaks the width or spacing rule, where
the opening split a neck of the free room, is left out whole (642 to 742 pieces
on Metal2 of each top). The step refuses its output if any fault is left. The
fill's keep-out holds only the top's own shapes, which keeps it quick, so the
fill stays clear of the partitions' edges, where their pins and edge wires
stand.

Metal2 is the layer that sets the fill: the partitions reach about 30% on it,
and the kit asks for 35% over the die, so the top's own area needs about 47%.
The tiles reach 52.2% of the top's own area on Metal2 and 37.0% of the die at
``lsm_top`` (``runs/fill_rules.rst``), against 48.1% and 35.5% with the released
squares.

The supply taps at the die edge are TopMetal2 plates 32 um wide
(*Top floorplan and power grid*, Power grid), over the 30 um that the kit allows without a slit
(Slt.c.TM2). The VDD taps are 38.58 um deep, so a 30 um square fits in them;
the VSS taps are 18.50 um deep and need none. The step cuts four slits (134/24)
into each VDD tap, two columns of two, each 3 um wide and 9.51 um long, along
the tap, 1 um inside the metal and 1 um off TopVia2, with at most 8 um of metal
between them, in the tap's part between the die edge and the VDD bar's vias.
It refuses its output if TopMetal2 anywhere still holds a 30 um square without
a slit, and ``make check-fill-slits-bad`` shows it refusing a layout whose taps
TopVia2 covers. The slits are in the GDS alone: the DEF, the pins and the
abstract show each tap whole.

Checks of the top
~~~~~~~~~~~~~~~~~

``make checks-top`` runs the top's own checks on the finished layout, and
``make checks-top-bad`` shows each of them refusing a bad input under
``tests/cases/``. A check that cannot run (a missing file, tool or report, a
report it cannot read) fails too. The flat checks read both levels' final
netlists and each corner's parasitics (``6_final.v``, ``6_final.slow.spef``
and ``6_final.fast.spef`` of each level), the partition's once for each
instance with ``read_spef -path``, and time them with the kit's views alone,
one corner a session. A driven net that something loads must have parasitics;
a net with no load (a spare cell's output, the unread ``ahb_htrans[0]``) has
nothing to time, and OpenROAD's extraction writes none for it.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Routed top
   * - ``scripts/check_tm2_spacing.py``
     - TopMetal2 lines wider than 5 um keep 5 um from other TopMetal2 where
       they run side by side for over 50 um (TM2.bR), on the filled GDS
     - narrowest gap 6.00 um
   * - ``scripts/check_antenna_strict.py``
     - the kit's antenna deck, with a diode counted only from the layer on
       which it joins the net, on the filled GDS; a marker of the limit of
       200 may stand up to a ratio of 220
     - no marker
   * - ``scripts/check_level_clocks.tcl``
     - each partition's mean clock arrival within 0.15 ns of the top's, and
       every flip-flop of both levels within 0.30 ns of their common mean
     - skew 0.201 ns at the slow corner, 0.124 ns at the fast corner (run
       top-21; 0.118 and 0.060 ns on the router's parasitics, run top-20)
   * - ``scripts/check_flat_timing.tcl``
     - no negative setup or hold slack in any mode at the slow and the fast
       corner
     - met in every mode, worst setup +0.368 ns (slow) and hold +0.038 ns
       (fast), run top-21

The limit of 0.15 ns between the levels' mean arrivals is the skew bound of
each level's own tree. Every partition budget across the boundary leaves that
much for the offset between the levels, and the window of 0.30 ns is the one
that the sign-off command allows a register on a port path around its mean.
The antenna deck takes about 17 minutes on the top with three threads, so
you start it in the background.

Timing of the routed stages
---------------------------

Every routed stage of both levels (``5_2_route``, ``5_3_eco``, ``6_final``) is
timed on OpenROAD's extraction of its DEF (``flow/extract.tcl``): the kit's
extraction rules, the technology LEF's cut resistances, and the extracted
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, the
maximum and minimum RC at which the sign-off command times those corners
(``flow/timing.mk``). Each mode (``func``, ``shift``, ``mbist``) is timed at
each corner in a session of its own (``flow/report_scene.tcl``), with the
parasitics read before the constraints, so that the port budgets count from
the same register as in sign-off. ``reports/STAGE_timing.rpt`` holds the worst
setup and hold slack of each mode and corner over all path groups, and
``reports/STAGE.MODE_CORNER.rpt`` the worst paths.

Both scripts take their inputs from the environment, as ``flow/timing.mk``
sets them:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Script
     - Inputs and outputs
   * - ``flow/extract.tcl``
     - ``LAYOUT_DEF``, ``LEF_FILES`` (technology LEF first), ``EXTRACT_RULES``,
       ``RC_CAP_SLOW``, ``RC_CAP_FAST`` and ``SPEF_OUT`` (a path without its
       extension). Writes ``SPEF_OUT.spef``, ``.slow.spef`` and ``.fast.spef``,
       with the header's date replaced by the stage's name, so that the same
       layout gives the same files.
   * - ``flow/report_scene.tcl``
     - ``RESULTS_DIR``, ``REPORT_STAGE``, ``REPORT_MODE``, ``REPORT_CORNER``
       (``slow`` or ``fast``) and ``REPORT_SDC``; at the top also
       ``REPORT_WITH_QUAD=1`` with ``QUAD_LEF``, ``QUAD_LIB_SLOW`` and
       ``QUAD_LIB_FAST``. Writes ``reports/STAGE.MODE_CORNER.rpt``.

The top's hold ECO reads the route's slow and fast parasitics into its
scenes. The router's own extraction is not used for timing: it handed the
timer nothing unless asked, and read a path of the routed top 0.315 ns better
than the sign-off command's extraction (``runs/flow_timing.rst``,
``tools/README.rst``).

``make flow-timing`` compares the stages after the ECO with each level's
sign-off run and fails on a difference over 25 ps in any mode at the slow or
the fast corner. The flat checks of the top (``check-flat``,
``check-level-clocks``) read each corner's parasitics of both levels.

Revision 02 (ECO 1)
-------------------

Revision 02 adds each link's lock flag to its header beat and raises the ID to
``32'h4C53_4D02`` (*Interface*, Readout). The change is made in metal alone on
release 1.2's routed top, with the top's spare cells. The partitions are not
rebuilt, so their GDS and views stay those of release 1.2, and the top keeps
every cell, pin, tree and base layer. Make rebuilds release 1.2's top from the
frozen sources and then runs the ECO on ``build/lsm_top/6_final.odb``,
writing to ``build/lsm_top_eco1/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does
   * - ``eco/eco1/find_nets.py``
     - finds the nets of the change in the release's final netlist by their
       function, from the Liberty functions of the cells
   * - ``eco/eco1/eco.tcl``
     - takes free spares, connects them, routes the touched nets again and
       writes ``6_final.odb``, ``.def`` and ``.v``
   * - ``flow/extract.tcl``, ``flow/report_scene.tcl``
     - parasitics and timing of the ECO's layout, as for the release's stages
   * - ``flow/top_gds.py``, ``flow/top_fill.py``, ``flow/top_fill_rules.py``
     - merged and filled GDS, with the release's settings, then the metal fill
       by the filler rules and the TopMetal2 slits
   * - ``eco/eco1/endpoints.tcl``
     - setup and hold of the changed endpoints on both layouts

Logic of the change
~~~~~~~~~~~~~~~~~~~

The finder simulates the netlist bit-parallel from the registers. The header
state is the one net equal to ``fmt_state == FmtLinkHeader`` over all 16
codes, and the ID decode the nets equal to ``access_addr == 0`` over all 1,024
addresses. Beat bit 7 is the first net common to the fan-in of
``daq_tdata[7]`` and ``skid_data[7]``. It carries the bit inverted, and the
finder checks that it is high in the header state on 4,096 random patterns of
every other register. The ECO then builds three changes:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Logic
     - Spares
   * - Lock flag into beat bit 7
     - the inverted bit ANDed with NOT (header AND ``LOCKED[fmt_link]``),
       ahead of both output-stage registers
     - 15 ``mux2`` (16-to-1 selection), 2 ``buf`` (select), ``inv``, ``a21oi``
   * - ID bit 0 cleared
     - the ID decode's pin into read bit 0 tied low
     - none
   * - ID bit 1 set
     - the read NAND's input term with the most setup slack ANDed with NOT
       the ID decode, so that the NAND gives a 1 at the ID
     - ``mux2``, its other input left on the tie net

The flags are tapped on their existing nets, each at the copy of the spine
register's output that lies nearest the header logic. The selection tree is
placed from its root, by the header logic, to its leaves, each spare the free
one of its kind nearest the middle of its parent and its links, so that the
levels that every link passes through stay short. Each select bit drives its
level from the copy of ``fmt_link`` with the most room under the fanout limit
of 8. The leaf level has eight loads, so it is driven through two spare
buffers of four loads each. One buffer for all eight carried 373 fF against
the cell's limit of 300 fF.

ID bit 1 joins its term early in the read logic, at an input of the read NAND
that had 2.02 ns of setup slack, not at the register's input, because the
register's own path shares the address decode with the top's worst setup
path.

Spares and routing
~~~~~~~~~~~~~~~~~~

A spare is free while every input stays on its group's tie net. The ECO lifts
``dont_touch`` from a spare and its tie net for the edit alone. Every cell that
the change bypasses stays where it is and keeps its connections, so no cell
needs to be tied off.

The ECO opens an incremental global route, makes the edits, takes up the
wires of every net whose pins changed (the new nets, the taps, the selects,
the tie nets that lost or gained a pin), and closes the incremental route,
which routes those nets globally. The detailed route then routes them, moving
other wires where it must. Antenna violations on the new wires are cured by
jumpers to another metal layer alone, since a diode is a cell. OpenROAD's
``repair_antennas -jumper_only`` does that on the global routes, and the
router's own step comes from its hooks (``ECO_HOOKS``), as the release's
stages take theirs. The stage stops on any routing or antenna violation. The sign-off run's frozen check compares the result with release 1.2's final
DEF, since the sign-off command's OpenROAD cannot read the router's database,
and counts every net whose wires changed, neighbours included.

Spare budget
~~~~~~~~~~~~

The top keeps at least 1.5% of its 21,973 counted instances as unused spares,
330 cells, so the ECO may use at most 39 of the 369. A spare counts as used
once any input has left its tie net, and the reach of 150 um is measured to
groups that still hold an unused spare. ``scripts/check_spares.py`` counts so,
and refuses a copy of the layout with 40 spares used.

Speed grade S150
----------------

Speed grade S150 is revision 02 laid out again for a 150 MHz core clock
(6.6667 ns), for the trigger system's 6.0 Gb/s link option. Its RTL, bench,
register map, ``ID`` and latencies in cycles are revision 02's: the
partition's RTL is release 1.2's and the top takes its three changed files
from ECO 1's patched copies, as revision 02's reference netlist does
(``designs/lsm_quad_s150.json``, ``designs/lsm_top_s150.json``). Both levels
are built again from synthesis. The 137.5 MHz levels stay as released and
build to release 1.3's bytes.

Names and files
~~~~~~~~~~~~~~~

Make builds the S150 levels with its own rules and ``GRADE=s150``
(``flow/s150.mk``): the levels' folders are ``build/lsm_quad_s150/`` and
``build/lsm_top_s150/``, and their constraints, design descriptions and
sign-off configurations carry the grade in their names. The module names stay
``lsm_quad`` and ``lsm_top``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Role
   * - ``constraints/lsm_quad_s150.MODE.sdc``, ``constraints/lsm_top_s150.MODE.sdc``
     - the three modes of each level at 6.6667 ns; they source the released
       clock, derate, boundary and budget files, whose content is right for
       S150 unchanged (budgets in ns)
   * - ``constraints/s150/crossings.sdc``
     - the crossing bound of 6.5 ns, under one core period, in place of the
       released 7.0 ns file
   * - ``flow/s150/settings.tcl``, ``flow/s150/top_settings.tcl``
     - the settings that differ at S150, laid over the released ones
   * - ``flow/s150/stage.tcl``
     - the stage runner: it runs a released stage script unchanged, and where
       that script sources the released settings, sources S150's right after
   * - ``flow/s150/quad_eco.tcl``, ``flow/s150/top_eco.tcl``
     - S150's own routing ECO of the partition and timing ECO of the top,
       the two stages that differ
   * - ``signoff/lsm_quad_s150.toml``, ``signoff/lsm_top_s150.toml``
     - sign-off of both levels, including the locked S150 limits

Constraints
~~~~~~~~~~~

The port budgets stay at the specification's figures in ns, because the
neighbours' own delays do not shrink with the monitor's period, so every port
path loses the full 0.61 ns. The partition's budgets (Partition budgets) stay
in ns too: the top's share of the link and test wires is wire and buffers,
which do not shrink either, and the ``sp_`` budget of 3.5 ns still leaves the
top's side, about 1.1 ns, with room. Inside the partition 2.95 ns is left on
each side of a spine port at 6.6667 ns, of which the placed partition uses
0.25 and 2.37 ns. Scan shift stays at 25 MHz and ``clk_ahb`` at 50 MHz. The
crossing bound is 6.5 ns in all three modes, as the S150 limits hold it.

Settings that differ
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 17 55

   * - Setting
     - S150 (released)
     - Reason
   * - ``SHIFT_SDC_FILE``, ``TOP_SHIFT_SDC``, ``TOP_MBIST_SDC``
     - S150's mode files
     - the stages from the clock tree on time every mode of the grade
   * - ``QUAD_ROUTED_CELL_AREA``
     - 205,700 um2 (205,600)
     - the outline is sized from S150's own routed cells (run s150-quad-01)
   * - ``QUAD_ECO_HOLD_MARGIN``
     - 0.05 ns (none)
     - hold repaired on the route's extraction in S150's routing ECO
   * - ``TOP_ECO_SETUP_MARGIN``
     - 0.05 ns (none)
     - setup repaired on the route's extraction in S150's timing ECO

Everything else is as released, and the runs gave no reason to change it: the
synthesis script and its settings (the target comes from the mode file's
period), the placement densities of 0.60, the clock trees' cluster size of 8
and skew bound of 0.15 ns, the hold margin of 0.1 ns at the tree and at global
route, the layer adjustments, the spares, decap and fill. A larger hold margin
for the whole repair was tried and dropped (run s150-quad-03, below).

Partition outline
~~~~~~~~~~~~~~~~~

The S150 partition keeps the released core width, SRAM columns, pin edges and
order, and sizes its rows as the released floorplan does:

- Core width: two SRAMs of 596.48 um and the 40 um gap, 1,232.96 um, on whole
  sites of 0.48 um: 1,233.12 um.
- Placeable area: S150's routed cells, fill and decap left out, 205,700 um2
  (205,706 um2 in run s150-quad-01) at 52%: 395,577 um2.
- Core height: four SRAM footprints (283,402 um2) and the placeable area over
  the core width, 550.62 um, rounded up to whole rows of 3.78 um: 146 rows,
  551.88 um.
- Die: the core and the margins of 4.8 um west and east and 3.78 um south and
  north: 1,242.72 x 559.44 um (695,227 um2), the released outline.

Synthesis for 6.6667 ns gave 9,413 cells against the release's 9,431 and
almost the same area, and the routed cells came to 205,706 um2 against the
release's 205,600, so S150's own figure gives the released 146 rows. The
routed S150 partition is at 51.8% (run s150-quad-04). The project's
utilization check holds it to 51% to 53%, and refuses a copy ten rows taller
(46.4%, ``make check-utilization-s150-bad``).

Top outline
~~~~~~~~~~~

The S150 top keeps the released west margin of 30.24 um, the spine of 220 um
after its 20 um gap, the south strip, the power bands of 41.58 um and the
22.68 um channels. Its height follows from the partition's: four partitions of
559.44 um stepping by 582.12 um (154 rows), the strip of 394.46 um and the two
bands give a core of 2,710.26 um (717 rows) and a die of 1,512.96 x
2,793.42 um (4,226,320 um2), the released outline, since the partition's is.

Clock trees
~~~~~~~~~~~

The trees are built by the released stages. In the S150 partition the SRAMs'
clock pins arrive at 0.846 to 0.863 ns at the slow corner, against their 48
launching registers at 0.817 to 0.827 ns on average. At the top the top's
registers are clocked at 1.806 ns on average (1.772 to 1.839 ns) at the slow
corner, and the partitions' ``clk_core`` pins at 0.991 to 1.014 ns, so that
their registers arrive within 0.114 ns of the top's mean (flat clock check
across the levels, run s150-top-02).

Closure
~~~~~~~

The plan's starting point was the partition at about +0.05 ns and the top's
register-bank read path at about -0.24 ns on the release's layouts. Each run
below is in ``runs/runs.csv`` and ``runs/s150.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Result
     - Cause and next step
   * - s150-quad-01
     - setup +0.069 ns (``scan_in[0]`` to its first flip-flop in ``func``),
       hold -0.001 ns at the fast corner into an SRAM's ``A_DIN``
     - the SRAMs' data inputs lost 0.10 ns of hold between global route and
       the extracted route (0.06 ns in the release)
   * - s150-quad-02
     - hold margin 0.15 ns at the tree and global route: one Metal1 spacing
       violation left by the route at a ``mux4_1`` output abutting a
       ``nand4_1``, which rerouting kept
     - a pin that the router cannot reach beside its neighbour: S150's
       routing ECO spreads such cells by a site and routes their nets again
   * - s150-quad-03
     - no violation left; setup -0.026 ns, ``scan_in[1]`` to its first
       flip-flop in ``func``
     - the larger margin lengthened the scan inputs' hold delay cells, which
       sit on their functional-mode paths with a 5.6 ns budget
   * - s150-quad-04
     - released hold margin; S150's routing ECO repairs hold within 0.05 ns on
       the route's extraction (73 nets): setup +0.070 ns, hold +0.056 ns
     - signed off
   * - s150-top-01
     - setup +0.499 ns at global route by the router's estimates, -0.122 ns on
       the route's extraction (``access_addr`` to ``resp_rdata[20]``)
     - size-1 gates of the read multiplexer drive about 80 fF of wire each,
       which the estimates undercount; setup is repaired on the extraction
   * - s150-top-02
     - S150's timing ECO sizes up 3 gates on the extraction: setup +0.088 ns,
       hold +0.107 ns; flat across the levels +0.088 ns and +0.056 ns
     - signed off

The partition's worst setup paths in ``func`` are its scan ports: the scan
input to the first flip-flop of a chain (+0.070 ns) and the last flip-flop to
``scan_out[0]`` (+0.140 ns), which the constraints time with the test ports'
5.6 ns budgets although the scan enable is held low. Its worst path between
registers is an SRAM's read data into its register, +0.489 ns (run
s150-quad-04, on the route's extraction at the slow corner). At the top the worst path is the register bank's read, as in the
release, and the lock-flag path of revision 02, synthesized logic here and no
chain of spares, no longer limits.


Revision 03
-----------

Revision 03 (*Specification*, Revision 03) is laid out again from synthesis
in both speed grades with ``GRADE=r03`` (137.5 MHz) and ``GRADE=s150_r03``
(S150). Each runs the released stage scripts unchanged through a stage runner
(``flow/r03/stage.tcl``), with its settings laid over the released ones, and at
S150 over S150's. The constraints of each mode read the released twin's mode
file, so the clocks, budgets and crossing bound are the released ones. The
settings that differ are few:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Value and reason
   * - ``SHIFT_SDC_FILE``, ``TOP_SHIFT_SDC``, ``TOP_MBIST_SDC``
     - the grade's own mode files, which read the released ones
   * - Routing ECO of the partition
     - S150's stage, as D512 takes it, with ``QUAD_ECO_HOLD_MARGIN`` 0.05 ns
       on the route's extraction, since the SRAMs' data inputs lose up to
       0.1 ns of hold between global route and the extraction
   * - Timing ECO of the top
     - S150's stage with ``TOP_ECO_SETUP_MARGIN`` 0.05 ns, since the
       router's estimates at global route read the register bank's read
       paths better than the extraction does

The outlines come out as released, since the partitions route at 52.1%
(137.5 MHz) and 51.9% (S150) of the core less the SRAMs (revision 02: 52.0% and
51.8%), inside the band of 51% to 53%, and the
sign-off runs hold every level to its released twin's ports, pin shapes, pin
order and outline. The runs are in the run record of revision 03.

Derivative D512
---------------

Derivative D512 is revision 03 with a 512-word ring buffer on every link, on
the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um), at
137.5 MHz. Its function, register map and headers are in *Interface*
(Derivative D512). Both levels are laid out again from synthesis, with the
cells named ``lsm_quad_d512`` and ``lsm_top_d512``. Revision 02 in both speed
grades stays as released and builds to its release's bytes.

Names and files
~~~~~~~~~~~~~~~

Make builds D512 with its own rules and ``GRADE=d512`` (``flow/d512.mk``),
into ``build/lsm_quad_d512/`` and ``build/lsm_top_d512/``. With that grade the
Makefile takes the 512x64's views and the D512 cell names.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Role
   * - ``d512/rtl.patch``, ``d512/sram_model.patch``, ``d512/bench.patch``,
       ``d512/reset_xcheck.patch``
     - the changes to revision 02's RTL, SRAM model, bench and reset check
       bench; make applies them after ECO 1's patches to copies in
       ``build/d512/`` (``flow/d512_sources.mk``)
   * - ``designs/lsm_quad_d512.json``, ``designs/lsm_top_d512.json``
     - the levels' sources, bench and runs, all from ``build/d512/``
   * - ``constraints/lsm_quad_d512.MODE.sdc``, ``constraints/lsm_top_d512.MODE.sdc``
     - the three modes of each level; they source the released clock,
       derate, boundary, link, spine and top files, and the partition's scan
       budgets from ``constraints/d512/quad_test.sdc``
   * - ``flow/d512/settings.tcl``, ``flow/d512/top_settings.tcl``
     - the settings that differ, laid over the released ones
   * - ``flow/d512/stage.tcl``
     - the stage runner: it reads each released stage script and settings
       file with the 256x48 SRAM, ``lsm_quad`` and ``lsm_top`` renamed to
       D512's cells, and sources D512's settings after the released ones
   * - ``flow/d512/quad_cts.tcl``, ``flow/d512/top_cts.tcl``
     - the two clock tree stages that differ (below); the routing ECO of the
       partition and the timing ECO of the top are S150's
       (``flow/s150/quad_eco.tcl``, ``flow/s150/top_eco.tcl``)
   * - ``signoff/lsm_quad_d512.toml``, ``signoff/lsm_top_d512.toml``
     - sign-off of both levels, including the locked D512 limits

Scan budgets
~~~~~~~~~~~~

The link, spine and test-pin budgets of the top are the specification's, so
the partition keeps the released link and spine budgets (Partition budgets).
The scan and test budgets change, because the D512 top is taller. In the D512
top ``u_quad0``'s scan pins sit 3.8 mm of wire from the south test pins (about
2.7 mm down the spine and 1.1 mm west along the strip), against 3.3 mm in
revision 02. The released top kept 0.46 ns on ``scan_out`` at 3.3 mm, and the
extra 0.5 mm of buffered wire costs 0.39 to 0.52 ns, so the partition gives
the top 0.5 ns more:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
     - Derivation
   * - ``scan_*``, ``test_mode``
     - 6.1 ns
     - 6.1 ns
     - The top's 3.6 ns for test ports on the south edge, plus 2.5 ns for up
       to 3.8 mm of buffered wire to ``u_quad0``. The partition keeps 0.95 ns
       from its pin to the first flip-flop of a chain and from the last to its
       pin.

Scan shift keeps 18 ns. On the D512 partition the tightest scan path is
+0.111 ns (``scan_in`` to the first flip-flop of a chain, run d512-quad-03),
and at the top the tightest path through ``u_quad0``'s scan pins is
+0.995 ns into the partition and +1.171 ns out of it (run d512-top-03), in flat timing across the levels in ``func`` at the slow corner.

Settings that differ
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 17 55

   * - Setting
     - D512 (released)
     - Reason
   * - ``ADDITIONAL_LEFS``, ``LIB_FILES``, ``FAST_LIB_FILES``,
       ``TYP_LIB_FILES``
     - the 512x64's views
     - the SRAM; its Liberty comes from the kit's own folder, as released
   * - ``SHIFT_SDC_FILE``, ``TOP_SHIFT_SDC``, ``TOP_MBIST_SDC``
     - D512's mode files
     - the stages from the clock tree on time every mode of D512
   * - ``QUAD_ROUTED_CELL_AREA``
     - 215,900 um2 (205,600)
     - the outline is sized from D512's own routed cells (run d512-quad-01)
   * - ``SRAM_CLOCK_EARLY``, ``READ_CLOCK_LATE``, ``SRAM_CLOCK_TOLERANCE``
     - 0.25, 0.12 and 0.06 ns
     - the read path's clock schedule (below)
   * - ``QUAD_ECO_HOLD_MARGIN``
     - 0.05 ns (none)
     - hold repaired on the route's extraction, by S150's routing ECO
   * - ``TOP_QUAD_CLOCK_LEAD``, ``TOP_QUAD_CLOCK_TOLERANCE``,
       ``TOP_QUAD_CLOCK_BUFFER``
     - 0.20 ns, 0.04 ns, ``sg13g2_buf_2``
     - the partitions' clock pins delayed after the top's tree (below)
   * - ``TOP_ECO_SETUP_MARGIN``
     - 0.05 ns (none)
     - setup repaired on the route's extraction, by S150's timing ECO

Everything else is as released: the synthesis script and its settings, the
placement densities, the trees' cluster size and skew bound, the hold margin
of 0.1 ns, the layer adjustments, the power grid, the spare pitch and cells,
decap and fill. The spare grids follow the rows, so the partition's grid of
180 um gives 9 x 2 groups over the wider corridor (252 spares, 1.86%, the
farthest cell 115.5 um from a group).

Partition outline
~~~~~~~~~~~~~~~~~

- Core width: two SRAMs of 784.48 um and the 40 um gap, 1,608.96 um, a whole
  number of 0.48 um sites.
- Placeable area: D512's routed cells, fill and decap left out, 215,900 um2
  (215,930 um2 in run d512-quad-01) at 52%: 415,192 um2.
- Core height: four SRAM footprints (600,408 um2) and the placeable area over
  the core width, 631.21 um, rounded up to whole rows of 3.78 um: 167 rows,
  631.26 um.
- Die: the core and the released margins of 4.8 um west and east and 3.78 um
  south and north: 1,618.56 x 638.82 um (1,033,979 um2).
- Corridor between the SRAMs: 631.26 - 2 x 191.34 = 248.58 um, 208.58 um
  between their halos (274.32 um in revision 02).

Synthesis gave 9,690 cells (revision 02: 9,431), 64 read_data flip-flops a link
instead of 48 and a wider address path. The first sizing of 214,000 um2 gave
the same 167 rows. The routed partition of run d512-quad-03 is at 51.9%
(215,357 um2). The utilization check holds it to 51% to 53%, and refuses a
copy ten rows taller (``make check-utilization-d512-bad``).

On the first placement the link path from the raw-link pins on the west edge
to the decoded-link pins on the east edge crosses the 1,609 um corridor in the
stages of revision 02: the input register at the west edge, alignment and
decode in the middle of its lane, and the output register whose wire to the
east edge takes most of the 3.05 ns that the decoded links' 4.0 ns budget
leaves. On the placed partition of run d512-quad-03 the slowest raw input reaches its register 1.24 ns after the pin (3.55 ns kept), and the slowest decoded output takes 2.81 ns from its register to the pin, of the 3.05 ns kept (revision 02: 2.23 ns), with no register to spare.

Read path
~~~~~~~~~

The 512x64's clock to ``A_DOUT`` is 6.31 to 6.73 ns at the slow corner, so
with the SRAM and its ``read_data`` flip-flops clocked together the read path
misses by about 0.05 to 0.12 ns. The placed partition read -0.050 ns with ideal
clocks (run d512-quad-01). ``A_DOUT`` drives nothing but those flip-flops, and
the clock tree stage (``flow/d512/quad_cts.tcl``) schedules about 0.33 ns of
skew across it in place of revision 02's balance:

1. The builder makes the tree as released.
2. Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` move from their leaf to the output
   of their lane's clock gate, which arrives 0.33 to 0.37 ns before the
   partition's flip-flop mean. One ``sg13g2_buf_2`` in front of the pins
   brings them to 0.21 to 0.27 ns before it. A gate whose output comes too
   late would be fed from higher up the trunk instead.
3. The read_data flip-flops stay on the gate's own branch, whose leaves
   arrive 0.05 to 0.14 ns after the mean. A lane below 0.06 ns would get one
   buffer in front of each of its leaf nets a round.

The read_data flip-flops take the smaller share because they count in the
levels' clock check, which allows 0.30 ns around the mean of both levels; the
SRAMs are not flip-flops there. With 0.2 ns on each side (runs d512-quad-02 and d512-top-02)
the latest of them came 0.32 ns after that mean in the top. The stage writes
the arrivals and the read path's slack at both corners with the SRAMs' input
slack (``reports/4_cts_read_path.rpt``):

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

The SRAMs' inputs give the time: ``A_DIN`` and ``A_ADDR`` keep more than
2.2 ns of setup and ``A_MEN`` more than 1.8 ns at the slow corner, and their
hold gains what the SRAM's clock lost.

Power grid
~~~~~~~~~~

The partition keeps the released grid: Metal1 rails, Metal5 straps of 1.2 um
at 52.92 um, TopMetal1 straps of 4 um at 60 um, and Metal5 straps crossing the
SRAMs' Metal4 supply pins. A write of the 512x64 takes 80.0 pJ against the
256x48's 48.4 pJ, so the window's power rises. The partition's window power is 63.1 mW at the typical corner (revision 02:
46.5 mW), and its static drop 0.082% on VDD and 0.061% on VSS (revision 02:
0.225% and 0.065%), well under the 0.8% a level, so the grid needed no
change. The D512 partition is wider and has 27 straps a rail, and the sign-off
sources stand on every strap at five heights, as in revision 02.

Top outline
~~~~~~~~~~~

The D512 top keeps the released west margin of 30.24 um, the spine of 220 um
after its 20 um gap, the south strip of 380 um planned and the power bands of
41.58 um. The partitions step by 661.50 um (175 rows), which leaves channels of
22.68 um, under the 40 um allowed. The die is 30.24 + 1,618.56 + 20 + 220 =
1,888.80 um wide (rounded to sites) and 3,110.94 um high: two bands and a core
of 3,027.78 um (801 rows) of four partitions, three channels, the strip and
its 20 um gap, rounded to whole rows (5,875,958 um2). The spine carries the
same signals over 2,645 um of stack instead of 2,306 um.

Top clock tree
~~~~~~~~~~~~~~

The top's tree builder balances each partition's clock pin with the insertion
delay that the partition's view gives, and ``write_timing_model`` gives that
of the partition's latest flip-flops. In revision 02 those came within about
0.06 ns of the partition's mean. In D512 they are the read_data flip-flops, so
the released tree stage put the partitions' flip-flops 0.30 ns ahead of the
top's mean, over the 0.15 ns that the levels' clock check allows (run
d512-top-01). D512's tree stage (``flow/d512/top_cts.tcl``) is the released one
with one step after the builder: each partition's ``clk_core`` pin gets
``sg13g2_buf_2`` buffers until it arrives ``TOP_QUAD_CLOCK_LEAD`` later than
built. One buffer gave each partition 0.27 ns at the slow corner with a lead of 0.28 ns (run d512-top-02) and 0.25 to 0.26 ns with 0.20 ns (run d512-top-03). In run d512-top-03 the partitions' flip-flops arrive 0.07 to 0.10 ns after the top's at the slow corner and within 0.03 ns at the fast one, and none of the 10,151 flip-flops lies outside 0.30 ns of the mean (``make GRADE=d512 check-level-clocks``).

Closure
~~~~~~~

Each run is in ``runs/runs.csv`` and ``runs/d512.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Result
     - Cause and next step
   * - d512-quad-01
     - sized from an estimate of 214,000 um2: 167 rows; placed with ideal
       clocks, the read path misses by 0.050 ns; routed at 52.0%
       (215,930 um2), setup +0.094 ns, hold +0.050 ns, with the SRAMs 0.21 to
       0.28 ns early and the read_data flip-flops up to 0.26 ns late
     - the routed cells size the outline
   * - d512-quad-02
     - sized from 215,900 um2: the same rows and the same layout
     - the top's clock check found read_data flip-flops outside the window
       (d512-top-02)
   * - d512-quad-03
     - SRAMs 0.25 ns early and read_data 0.12 ns late: 51.9%, setup
       +0.111 ns, hold +0.053 ns, read path +0.221 to +0.258 ns at sign-off
     - signed off (revision 02)
   * - d512-quad-04
     - revision 03, the same settings: 9,714 cells synthesized, the same
       167 rows, 51.9%; the tree builder put an inverter pair above an
       SRAM's clock pins, which the tree stage now walks through; setup
       +0.119 ns, hold +0.052 ns, read path +0.298 to +0.377 ns
     - signed off
   * - d512-top-01
     - the released tree stage: setup +0.443 ns, hold +0.106 ns, but the
       partitions' flip-flops 0.30 ns ahead of the top's
     - the view's insertion delay is that of the late read_data
       flip-flops; D512's tree stage delays the partitions' clock pins
   * - d512-top-02
     - lead 0.28 ns: the levels within 0.08 ns, but 38 read_data flip-flops
       up to 0.324 ns after the mean of both levels
     - a smaller read_data share in the partition (d512-quad-03)
   * - d512-top-03
     - lead 0.20 ns on d512-quad-03: setup +0.215 ns, hold +0.098 ns; flat
       +0.215 ns and +0.053 ns in every mode; the clock check passes at both
       corners
     - signed off (revision 02)
   * - d512-top-04
     - revision 03 on d512-quad-04's views, the same settings: setup
       +0.334 ns, hold +0.113 ns; flat +0.297 ns and +0.052 ns in every mode;
       the partitions' flip-flops 0.09 ns ahead of the top's at the slow
       corner, inside the 0.15 ns window
     - signed off

The partition's worst setup paths in ``func`` are its scan ports, as in
revision 02, now with the 6.1 ns budgets. The top's worst path is the register
bank's read (``resp_rdata``), as in revision 02.
