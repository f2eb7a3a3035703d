Partition sign-off
==================

The full sign-off run of the routed partition (run quad-14) read
``build/lsm_quad/6_final.def`` and the filled ``6_final.gds``, and took 25
minutes on four threads. Its verdict::

    SIGNOFF OPEN lsm_quad (not signed off): 25 passed; open: coverage, mutants, rtl;
    not applicable: frozen, rebuilt, levels, goals, faults, record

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

Three checks stay open, each listed in the pending file:

- coverage: 86.3% of branches (69 of 80) against 90%. The runs never drop or
  re-lock a link's alignment, never show a lane's error run, a BIST
  miscompare or an SRAM's switch into BIST, and never select the test-mode
  reset.
- mutants: 19 of 30 caught (85% needed) and 11 of 20 in control logic (70%
  needed). The proof that would set aside the survivors did not finish in
  15 minutes.
- rtl: the command's own reader of the RTL grew to 28 GB and was stopped by
  the kernel for want of memory, and its second reader refuses the assertion
  at line 77 of ``rtl/lsm_sram.sv``. The same happened in the first full run
  and in a run of this check alone. The equivalence checker proves the routed
  netlist equal to the RTL in its place (``make equiv-final-quad``, with
  ``scan_en`` held low and the scan outputs removed).

The first full run, on the layout of run quad-12 before the RTL changed, gave
the same picture (setup +0.607 ns, hold +0.078 ns, drop 0.06%) and failed on
``record`` as well, since no figures were recorded yet. This run wrote them to
``runs/signoff.csv``.

Not checked by sign-off: the kit's density rules, which the partition alone
cannot meet on TopMetal2 and which are judged on the top's merged GDS (the
routing record gives the partition's own layers), and the stricter antenna
deck, which the top runs on its merged GDS.
