Early sign-off and kit views
============================

The first ``signoff run signoff/lsm_quad.toml --early`` on the placed DEF could
not read it::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow had read the technology LEF of the kit's reference folder, whose via
rules are named ``viaTop1Array`` and ``viaTop2Array``. The sign-off command
reads the flow platform's copy of the kit, where the same rules are called
``viagen56`` and ``viagen67`` and TopMetal1 has another pitch. The flow now
reads the LEF and Liberty views of the flow platform, the same files that
sign-off reads, and synthesis reads the same Liberty.

The second run read the DEF and failed in ``sdc``: the partition's ports had no
``[[timing.port]]`` entries and the shift and mbist clocks no modes. The
configuration now lists the three modes, the scan ports under
``[[inserted]]`` and the partition budgets. The top's early run failed until
``lsm_quad`` was named as a block under ``[[macro]]``.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - lsm_quad, placed DEF
     - ERROR (DEF not read), then FAIL (sdc, 8 of 12)
     - PARTIAL: sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3
   * - lsm_top, synthesized netlist
     - ERROR (lsm_quad has no LEF master)
     - PARTIAL: sdc 33 of 33, constrained 16 of 16, exceptions 3 of 3

The top's run notes that the partition has no Liberty yet, so paths into and
out of it are not judged there.

One difference between the two copies remains. The platform's Liberty of the
SRAM limits each ``A_DOUT`` pin to ``6.4e-14`` pF, where the kit's own file
gives 0.064 pF. With the platform's file, repair left all 192 ``A_DOUT``
pins over their limit in run quad-06 (the log excerpts in the tools folder
hold the warning).

The flow now reads the SRAM's Liberty from the kit's folder, and run quad-07
has no capacitance violation. The sign-off command takes the platform's file
for the SRAM unless its configuration names another, so its electrical check
will flag all 192 pins until the SRAM's ``[[macro]]`` entry points at the kit's
Liberty files.
