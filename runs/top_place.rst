Top placement
=============

Run top-09 places the top with the views of the placed partition
(``make views-quad``), the top's netlist at five trigger units (12,219 cells)
and the grid of ``top_grid.rst``::

    place: 2606 scan flip-flops on clk_core, 85 on clk_ahb
    place: every endpoint is constrained
    place: WNS -0.165 ns, TNS -0.179 ns

The limit at placement is -0.36 ns, 5% of the 7.2727 ns period. The two
failing endpoints are the scan outputs of ``u_quad0`` in functional mode,
which run 2.8 mm from the northern partition to the south edge:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - ``scan_out[0]``
     - 3.618
     - 3.453
     - -0.165
   * - ``scan_out[1]``
     - 3.466
     - 3.453
     - -0.014
   * - ``scan_out[4]``
     - 3.324
     - 3.453
     - +0.129

The partition launches ``scan_out[0]`` 1.02 ns after the clock, and the wire
to the pin takes 2.6 ns on repeaters of one to eight units of drive, against the
2.0 ns that the partition's budget leaves it. The worst path between registers
has +1.01 ns (into the drain arbiter's buffer), and the worst hold slack before
repair is +0.299 ns. Timing repair, which this stage does not run, is left to
the stage after the clock tree.

Repairs of the long spine nets were tried before the setting was chosen:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair setting
     - WNS (ns)
     - TNS (ns)
   * - top-04
     - wires cut at 400 um
     - -5.552
     - -1452.161
   * - top-06
     - slew held to 0.75 ns
     - -0.181
     - -0.181
   * - scratch
     - slew held to 0.5 ns
     - -0.237
     - -0.240
   * - scratch
     - slew held to 0.4 ns
     - -0.210
     - -0.302

Cutting the wires at 400 um filled them with the weakest buffer and made them
far slower. A slew of 0.75 ns, under the library's 2.5 ns, is kept, since
tighter slews gave no better slack on the grid of run top-07. Run top-04 used
the views of the partition's floorplan and eight trigger units, so its figures
compare with the other rows only in size.

The placement no longer uses a seed option or the repair of ports held by case
analysis, which are the router's own. The script frees ``scan_en``,
``test_mode`` and ``mbist_en`` for the repair and holds them again after it:
the ``scan_en`` port now drives four buffers. The scan chains are stitched
but not yet flushed in simulation, and no signoff run has read the placed top.

The floorplan follows each link port to its partition pin and then refuses
links out of order on either edge. A scratch copy that mirrored the raw-link
pins stopped with::

    floorplan: link 1 of rx_data does not lie south of link 0

``make image-top`` drew run top-09 as ``lsm_top_place.png``, since replaced
by the picture of the routed top. It showed the four
partitions, the strip's logic in the south, the spine registers in their
columns and the port buffers on the west and east edges.
