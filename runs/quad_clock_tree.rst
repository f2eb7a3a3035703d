Partition clock tree and hold
=============================

Run quad-08 built the first tree on the placed partition (run quad-07) and
repaired timing after it. Three findings shaped the stage.

Scan paths
----------

Hold was first to be repaired in the functional mode alone, with ``scan_en``
and ``test_mode`` freed from their case analysis so that the short paths from
each flip-flop's output to the next one's ``SCD`` would be timed. That made the
test ports functional inputs with 5.6 ns of budget, and setup failed by
2.84 ns through the ``test_mode`` reset mux and the ``scan_en`` buffer tree,
paths that only run in scan shift at 40 ns. The stages from the tree on now
time four scenes: the functional and the shift mode's own constraints, each at
the slow and the fast corner. Shift-mode hold is then repaired with the case
analysis that sign-off applies.

SRAM clocks
-----------

The tree reaches each SRAM through its gate's branch, and the stage measures
the SRAM's ``A_CLK`` arrival against the registers that launch into its data
inputs (slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - Lane
     - ``A_CLK`` from the tree (ns)
     - Launching registers, mean (ns)
     - ``A_CLK`` after one buffer (ns)
   * - 0
     - 0.939
     - 1.030
     - 1.027
   * - 1
     - 0.973
     - 1.037
     - 1.076
   * - 2
     - 0.994
     - 1.036
     - 1.098
   * - 3
     - 0.990
     - 1.038
     - 1.093

An early SRAM clock takes that time from the writes' setup and hides part of
the hold that the SRAM inputs need. The stage now puts a buffer in front of
both clock pins of an SRAM that is more than 0.03 ns ahead of the mean of its
launching registers, and measures again. One buffer brought every SRAM in line
or up to 0.06 ns behind, and hold repair covers the rest. Before repair, hold
at the SRAM inputs read -0.769 ns at the slow corner (``A_DIN[29]`` of lane 3)
and -0.329 ns at the fast one.

Estimates against extraction
----------------------------

With wires priced by the platform's ``set_wire_rc`` values, hold was repaired
to 0.100 ns at the fast corner, but the extracted layout of run quad-10 read
0.049 ns at ``A_ADDR[6]`` of lane 3. The stages now price wires by the
platform's extraction rules (a step of the router's own, kept in the tools
folder's hooks), and the routed layout of run quad-12 reads 0.095 ns, the
scan input of ``g_lane[1].u_lane.u_sram.read_data[47]``. The SRAM inputs
keep at least that much.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimates
     - Hold after repair, fast (ns)
     - Hold on the extracted layout, fast (ns)
     - Setup on the extracted layout, slow (ns)
   * - quad-10
     - ``set_wire_rc``
     - 0.100
     - 0.049
     - +0.591
   * - quad-12
     - extraction rules
     - 0.100
     - 0.095
     - +0.566

The tree stage adds 290 clock buffers and inverters, 379 hold buffers and the
spare groups, and the design area grows from 476,209 to 487,028 um2. Setup
stays positive in every scene (+0.510 ns at the slow corner).
