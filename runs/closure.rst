Closure on the 52% outline
==========================

This record covers the changes that took both levels from SIGNOFF OPEN
(runs quad-14 and top-16) to the closing runs: the RTL check, the outline, the
trigger units, the power window, the gate-level runs, the Metal2 density of
the smaller die and the mutants.

RTL check of the partition
--------------------------

The command's RTL reader grew past 28 GB on the partition. The 8b/10b decoder
looked up 14 bits of a 14,336-bit table at ``symbol * 14``, which elaborates
into a shifter across the whole table, once for each of the 16 decoders.
Mapped to gates by the open synthesis tool:

.. list-table::
   :header-rows: 1

   * - Design
     - Before
     - After
   * - ``lsm_dec8b10b`` alone
     - 82 s, 1.2 GB, 6,670 cells
     - 0.3 s, 56 MB, 464 cells
   * - ``lsm_lane``
     - 183 s, 4.6 GB
     - 1.6 s, 125 MB
   * - ``lsm_quad``
     - stopped at 4.6 GB a lane
     - 7.3 s, 0.4 GB

Each output bit is now a 1,024-entry lookup by the symbol. A miter of the old
and the new decoder was proved equal over all 1,024 symbols by SAT. The SRAM
wrapper's guard check became an immediate assertion, which the second reader
takes. The check then passed in 648 s (run quad-15), and the pending row was
removed.

Outline and trigger units
-------------------------

The partition is sized from the routed cell area of run quad-14 (205,600 um2)
at 52%: 146 core rows, a die of 1,242.72 x 559.44 um. The top stacks the four
shorter partitions: 1,512.96 x 2,793.42 um. ``TRIG_UNITS`` went from 5 to 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - quad-14, top-16
     - quad-15, top-17
   * - Partition die
     - 709,316 um2
     - 695,227 um2 (goal 695,300)
   * - Top die
     - 4,294,962 um2
     - 4,226,320 um2 (goal 4,235,000)
   * - Routed utilization of the partition
     - 50.0%
     - 52.0%
   * - Placed cells, partition / top / total
     - 12,569 / 18,468 / 68,744
     - 12,285 / 22,587 / 71,727
   * - Top spares
     - 328, 1.78%
     - 369, 1.62%

With eight units and eight spare cells a group, the top's 328 spares were
1.496% of 21,932 instances, under the spares check's 1.5%. A ninth cell a
group (a second two-input NAND) gives 369 and 1.62%. Placed cells are counted
by ``make cell-counts``, fill, decap and ties left out. The quad-14 counts
came from the earlier record and may have counted differently.

Power window
------------

The power of both levels had been taken over the whole workload run, which
averages in the time when links stand stopped. The workload run now prints
the span of the first event's words from link 3 (the last of partition 0) and
from link 15 (the last of the top), and each level's ``[power]`` table takes
its own span. In each span that level's other links have re-armed and capture
with random payload while the readout streams.

Gate-level runs from random starts
----------------------------------

At the top 12 of 20 runs failed from random starts. A waveform of the ``ahb``
run showed the partition's reset never falling: it started at 0, and a capture
clock gate that started closed kept link 0's state at 2 (stopped) through the
reset. The bench now starts both resets high and asserts them at 100 ns, and
releases them at the same time as before, so the RTL figures are unchanged.
The design's assertions are switched off until that reset. All 20 runs then
pass on both levels' synthesized and final netlists from the command's three
random starts and all ones.

Metal2 density of the smaller die
---------------------------------

The first top run on the new outline failed DRC rule M2.j, the global Metal2
density of at least 35%: 33.8%. The top's own area is a third of the die and
reached 47.5%, the partitions 27.2%. The partition's metal fill now uses 3.5,
2 and 1 um squares at 0.45 um spacing and 0.5 um from drawn metal, in place of
3.5 and 1 um squares at 0.6 um. The partition's Metal2 rose to 29.7%, and the
die to about 35.8%. The fill is in the GDS only, so timing and power stay as
they were.

Mutants
-------

New runs test every trigger unit, the aligner's candidate compare with commas
that differ from the locked position in one position bit, the first window
after a reset and BIST requested in each cycle of an event. The partition
then catches 27 of 30. The top caught 25 of 30. The fail flags' clear could not
be reached, because the kit's SRAM model never fails. An extra run of the
bench holds one read-data bit of the link 6 SRAM at 0 through a BIST run, and
that run must flag link 6 alone and see the flags cleared at the next start.
