Partition sign-off
==================

The sign-off command was run in full five times on the routed partition, each
time on ``build/lsm_quad/6_final.def`` and the filled ``6_final.gds``, in 25
to 28 minutes on four threads. The last run judged the layout of run quad-14.
Its verdict::

    SIGNOFF OPEN lsm_quad (not signed off): 27 passed; open: mutants, rtl;
    not applicable: frozen, rebuilt, levels, goals, faults

Every layout, timing and deck check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.654 ns
   * - Hold slack, fast corner
     - +0.045 ns (``A_DIN[12]`` of the lane 0 SRAM)
   * - Clock latency, skew, slew
     - 1.005 ns, 0.091 ns, 78 ps
   * - Port skew
     - 0.056 ns
   * - Router's checker, antennas
     - 0 markers, 0 faults
   * - DRC and LVS of the filled GDS
     - clean (the SRAM is the kit's black box)
   * - Power at the workload
     - 42.5 mW, of which 20.2 mW in the SRAMs
   * - Static drop
     - 0.078% (0.93 mV), limit 0.8%
   * - Wire length
     - 734,122 um

Hold at the SRAM inputs reads 0.045 ns at sign-off against 0.083 ns in the
flow, because sign-off times the fast corner with the minimum RC (0.88 times
the extraction rules' capacitance) and the flow with the nominal RC. The
0.1 ns margin of the flow's hold repair covers that gap.

Two checks stay open, each listed in the pending file:

- mutants: 25 of 30 caught and 2 proved equivalent, against 85%. In the run
  before, the proof that sets survivors aside did not finish and 23 were
  caught. The control mutants pass.
- rtl: the command's own reader of the RTL grew to 28 GB and was stopped by
  the kernel for want of memory, or ran past its 15 minutes while other runs
  held the memory, and its second reader refuses the assertion at line 77 of
  ``rtl/lsm_sram.sv``. This happened in every full run and in a run of the
  check alone. The equivalence checker proves the routed netlist equal to the
  RTL in its place (``make equiv-final-quad``, with ``scan_en`` held low and
  the scan outputs removed).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed or open
   * - 1
     - quad-12
     - FAIL
     - coverage, mutants, rtl, record (no figures recorded yet)
   * - 2
     - quad-14
     - OPEN
     - coverage, mutants, rtl; figures written to ``runs/signoff.csv``
   * - 3
     - quad-14, GDS without time stamps
     - FAIL
     - coverage passed under its pending row; two gate-level runs failed from a
       random start on both netlists, in the top's logic around the partition
   * - 4
     - quad-14
     - FAIL
     - the gate-level runs passed under their pending rows once the top opened
       its clock gates during reset
   * - 5
     - quad-14
     - OPEN
     - mutants, rtl

The coverage and gate-level figures moved with the bench and the top's RTL
between runs, and the pending file followed each run. The layout, its DEF and
its GDS stayed the same from run 3 on.

Not checked by sign-off: the kit's density rules, which the partition alone
cannot meet on TopMetal2 and which are judged on the top's merged GDS (the
routing record gives the partition's own layers), and the stricter antenna
deck, which the top runs on its merged GDS.
