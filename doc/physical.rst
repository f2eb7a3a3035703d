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
on the routed partition. The corridor is sized from the first synthesis area
times the growth that scan, the clock tree, repair, hold cells and spares add:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area of the first synthesis
     - 151,818 um2
   * - Growth to the routed partition
     - 1.40
   * - Placeable area at 52%
     - 151,818 x 1.40 / 0.52 = 408,740 um2
   * - SRAM footprints
     - 4 x 596.48 x 118.78 = 283,397 um2
   * - Core height
     - (408,740 + 283,397) / 1,233.12 = 561.3 um, rounded up to 149 rows: 563.22 um
   * - Die
     - 1,242.72 x 570.78 um
   * - Corridor between the halos
     - 563.22 - 2 x 118.78 - 2 x 20 = 285.66 um

The growth of 1.40 replaces the 1.25 first planned. The swap to scan cells
alone adds 16% to the synthesis area (1,664 flip-flops grow from 49.0 to
63.5 um2), and port buffers and repair add another 10% at placement, which
leaves about 10% for the tree, hold cells, spares and diodes. The run record
*Partition growth* gives the figures. Measured on the placed partition,
utilization is 46.9%.

The floorplan script reads the area from ``QUAD_SYNTH_CELL_AREA``, so the die
stays put while the RTL changes. If synthesis moves far from that area, update
the setting and check the routed utilization.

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
the specification's 1.6%. It is measured by the sign-off run on the routed
partition and has not been measured yet.

Clock
-----

``clk_core`` enters at the middle of the east edge, next to the spine where
the top's trunk runs north. The partition has one clock and eight clock gates
(``sg13g2_slgcp_1``): one for each SRAM and one for each link's capture logic.
Placement times the clock as ideal. The tree is built in a later stage, and
its insertion delay goes into the partition's timing view, against which the
top balances its own tree.

Hold is reported at placement but not repaired. With ideal clocks the SRAMs'
data inputs miss hold by up to 0.63 ns at the slow corner, because their hold
requirement is large. Repair them after the tree, at both corners, with the
SRAM's gated clock branch balanced against the registers that launch into it.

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
