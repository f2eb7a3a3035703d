Partition scan chains
=====================

Runs quad-01 to quad-04 placed the partition with its flip-flops swapped for
``sg13g2_sdfrbpq_1`` and stitched into four chains after global placement.

Open shift inputs
-----------------

Run quad-01 stopped at the check for unconstrained endpoints
(``check_setup``), which listed the SCD pins of eleven flip-flops, such as
``g_lane[0].u_lane.dec_data[23]``. The tool's lines are among the log excerpts
in the tools folder. The eleven flip-flops drive output ports. Buffering the outputs before the
chains were stitched hid the fault in quad-02 to quad-04, and it came back
when the die changed in quad-05. The cause was that timing-driven placement had
resized those flip-flops to ``sg13g2_sdfrbpq_2``, and the stitching looked for
``sg13g2_sdfrbpq_1`` alone, so their SCD pins were never connected. The
stitching now takes every drive of the scan cell, and the placement script
stops on any scan flip-flop whose SCD pin is open.

Scan ports in functional mode
-----------------------------

The SCD pins are timed in functional mode too, since the cell's setup arcs on
SCD have no condition on SCE. With ``scan_in`` and ``scan_out`` at 5.6 ns, a
chain whose ends lie far from the east edge misses:

.. list-table::
   :header-rows: 1

   * - Run
     - Chain order
     - Worst path
     - WNS (ns)
     - TNS (ns)
   * - quad-02
     - one serpentine over the die, cut in four
     - ``scan_in[1]`` to its first flip-flop, 0.99 ns through a ``buf_1``
     - -0.492
     - -0.492
   * - quad-03
     - the same, each chain started at its end nearer the east edge
     - last flip-flop to ``scan_out[0]``
     - -0.403
     - -1.160
   * - quad-04
     - four strips by height, each walked east to west and back
     - ``scan_out[2]`` port
     - +0.698
     - 0

The chains now start and end near the scan ports on the east edge, and each
holds 416 flip-flops. ``make check-floorplan`` traces every chain from its
``scan_in`` to its ``scan_out`` through buffers. Shift-mode timing of the
chains is not yet reported by the flow, which times functional mode only.
