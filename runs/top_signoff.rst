Top sign-off
============

The full sign-off of the routed top (``signoff run signoff/lsm_top.toml``,
four cores) reads the top's final DEF and merged GDS, the partition's routed
views and GDS, and the report of the partition's own full run.

First run
---------

The first whole run (27 minutes) ended::

    SIGNOFF FAIL lsm_top (not signed off): 23 passed; failed: gatesim, power, ir, drc, slack, levels, record; open: mutants

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause and fix
   * - drc
     - M1Fil.c to M5Fil.c, 474 markers, all at x = 30.17 or 1272.79 um
     - The top's metal fill came within 0.42 um of the partitions' own metal
       at their west and east edges, because the fill's keep-out held only the
       top's shapes. Metal fill now stays 1 um off the partitions and
       TopMetal1 fill 3.1 um.
   * - power, ir, levels
     - ``there is no file build/back_quad/signoff/report.json``
     - The partition's next run emptied its folder while the top's run was
       reading it. The top now reads a copy of the partition's report, taken
       only when it judged the GDS that the top merged (``make signoff-top``).
   * - slack
     - setup and recovery in scan shift, -15.16 ns and -12.52 ns
     - The reset ports' 16 ns shift budget against the 7 ns bound between the
       clocks. Listed as open; the constraints must change.
   * - gatesim
     - all 20 runs, on both netlists
     - The assertion in ``lsm_sram`` fires 4 ns in, before reset has acted,
       from the random start. Listed as open; the layout is not the cause.
   * - record
     - no row for ``lsm_top`` in ``runs/signoff.csv``
     - The next run is made with ``--record``.

Routing, antenna, placement, grid, LVS, macros, equivalence with the
synthesized netlist and with the RTL, crossings, clocks, electrical limits,
constraints, exceptions and the bench's goals passed. The bench measured
6,165 drain cycles, a link latency of 5 cycles and a freeze latency of 4, with
no spread over the links. The worst hold slack over every mode and corner was
+0.084 ns.

Last run
--------

After the fill was kept off the partitions' edges, the top read a copy of the
partition's report taken on the GDS it merged, and the shift mode held both
resets static, the run on run top-16 (``--record``, 47 minutes) ended::

    SIGNOFF OPEN lsm_top (not signed off): 27 passed; open: mutants, gatesim, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode and corner
     - +0.632 ns
   * - Hold slack, every mode and corner
     - +0.091 ns
   * - Router violations, DRC markers (main rules and density), LVS
     - 0, 0, clean
   * - Static drop at the workload's power (limit 0.8%)
     - VDD 0.391% (4.69 mV), VSS 0.472% (5.67 mV)
   * - Power of the workload, typical corner
     - 187.9 mW, of which 170.1 mW in the four partitions
   * - Clock skew, latency and slew of the top's registers
     - 0.106 ns, 1.84 ns, 66 ps

The open items stand in the pending list: the mutants that the bench does not
catch (24 of 30), twelve netlist runs from random starts that fail on the
synthesized netlist as on the final one, and ``levels``, which stays open
while the partition's own run is open (its coverage, mutants and RTL check).
Every layout, timing and deck check passed. The kit's extra DRC rules were
not run, as the configuration leaves them to a release on a die of this size.
