Partition growth
================

Run quad-04 sized the core from the first synthesis area (151,818 um2) times
the planned growth of 1.25 at 52%, a die of 1,242.72 x 536.76 um. The
floorplan check failed on the placed partition::

    check_floorplan: FAIL  utilization: 52.4% of the core less the SRAMs (band 35.0 to 52.0)

The target is 52% on the routed partition, so the placement had already used
all the growth before the clock tree, hold cells, spares and diodes. The
placed cell area of that floorplan split as follows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - scan flip-flops
     - 1,664
     - 105,671
   * - logic
     - 6,708
     - 64,360
   * - buffers from synthesis
     - 1,383
     - 8,266
   * - repair buffers
     - 1,587
     - 11,799
   * - port buffers
     - 445
     - 3,230
   * - total
     - 11,787
     - 193,326

The swap from ``sg13g2_dfrbpq_1`` (49.0 um2) to ``sg13g2_sdfrbpq_1``
(63.5 um2) adds 24,153 um2, 16% of the synthesis area, and the buffers add
10%. That is 1.27 at placement. Allowing about 10% more for the tree, hold
cells on the SRAM inputs, spares at 1.5% of the instances and diodes, the
growth was set to 1.40.

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Die (um)
     - Placed utilization
     - WNS (ns)
   * - quad-04
     - 1.25
     - 1,242.72 x 536.76
     - 52.4%
     - +0.698
   * - quad-05
     - 1.40
     - 1,242.72 x 570.78
     - 46.9%
     - +0.668

The die is smaller than the 1,300 x 750 um first planned, because the
partition synthesizes to 9,378 cells against the 15,000 estimated. The routed
utilization is still to be measured once the tree, hold repair and spares
exist, and the growth corrected then if it is off.
