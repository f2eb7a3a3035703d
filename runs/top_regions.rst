Top placement regions
=====================

The first top placement (run top-01) fenced the spine registers in regions as
wide as the spine, one for each partition's height, and the registers of the
strip's units in three regions side by side: the AHB slave and register bank
in the west, the counters, trigger units, coordinator and BIST controller in
the middle and the drain arbiter in the east. The placer refused to start. A
region keeps out every cell that is not in it, and synthesis names only the
registers, so the 13,000 unnamed logic cells were left the margin and the
channels, where they needed more than four times the room. These runs used
views written from the partition's floorplan, before its own placement.

The regions were redrawn. Every cell of the netlist that is not a spine
register is fenced in one region over the whole strip, and each spine stage
in a column 60 um wide along its partition's pin edge, which leaves the rest
of the spine to buffers. Run top-02 then placed, but lost its timing in the
legalizer: global placement and repair left port buffers and repair buffers
inside the regions, which they do not belong to, and the legalizer carried
them out, up to 996 um away. The slack after repair was +0.327 ns and after
legalizing -0.315 ns.

The placement script now adds every new cell to the region it stands in
(run top-03). At first it also took cells within 45 um of a region, which drew
the raw-link buffers of the lowest links into the strip; since run top-09 only
cells left in a power band by the south pins join a region nearby. Some
buffers that the placer adds over a partition still move by up to 348 um to
the nearest row, which the timing absorbs.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Largest move when legalizing
     - WNS (ns)
   * - top-01
     - spine rows, three strip units
     - placement refused
     -
   * - top-02
     - spine columns, one strip region
     - 996 um
     - -0.315
   * - top-03
     - as top-02, new cells join their region
     - 633 um
     - +0.302
   * - top-09
     - as top-03, with the placed partition's views and five trigger units
     - 348 um
     - -0.165

Placing the strip by its pins and data flow alone puts the units where the
plan asks. In run top-09 the drain arbiter's registers average x = 1,306 um,
under the spine, the coordinator's 1,020 um, the trigger units' 600 um and
the AHB slave's between 310 and 450 um, nearest the AHB pins. The register
bank's trigger settings sit beside the coordinator that reads them.
