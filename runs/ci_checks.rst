CI flow checks
==============

``make ci-flow`` runs synthesis of both levels, the partition through
placement, the floorplan check, the equivalence proof and the early sign-off
of both levels. From a fresh clone it took 58 s on four threads. Each of its
checks was seen to fail on a bad input, in scratch copies that were not kept.
The tools' own lines are among the log excerpts in the tools folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What was seen
   * - constraint that matches nothing, synthesis
     - ``sp_bist_enable`` added to the spine inputs
     - a warning that ``get_ports`` named nothing on line 3 of
       ``constraints/quad/spine.sdc``, then ``synthesis: the constraints above
       were not applied as written``
   * - constraint that matches nothing, layout
     - the same, with a good netlist
     - a warning that port ``sp_bist_enable`` was not found, then ``layout: a
       constraint above matches nothing``
   * - unconstrained endpoint
     - run quad-01, scan inputs left open
     - eleven unconstrained SCD pins listed, then ``place: the constraints leave
       gaps``
   * - illegal macro placement
     - the lane 1 SRAM moved 300 um east of lane 0's origin
     - ``place: macros ... overlap``, placement stopped
   * - unconnected supply pin
     - the ``VDDARRAY!`` connection removed from the grid script
     - ``pdn: 4 supply pins are not connected``, the grid stage stopped
   * - equivalence
     - the first job, with the checker's rule against new readers on
     - no answer (exit 2), then ``equivalence: FAIL (exit 2)``
   * - floorplan check
     - ``tests/cases/bad_quad_floorplan.def``
     - 18 checks failed; ``make check-floorplan-bad`` passes only when the check
       refuses it with exit code 1

Not yet covered by the CI flow: hold timing, shift-mode timing of the chains,
the clock tree, routing and the static drop.
