CI flow checks
==============

``make ci-flow`` runs synthesis of both levels, the partition through
placement, the floorplan check, the equivalence proof and the early sign-off
of both levels. From a fresh clone it took 58 s on four threads. Each of its
checks was seen to fail on a bad input, in scratch copies that were not kept:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What was seen
   * - constraint that matches nothing, synthesis
     - ``sp_bist_enable`` added to the spine inputs
     - ``[SDC-002] constraints/quad/spine.sdc:3: get_ports: nothing is named sp_bist_enable``,
       then the stage stopped
   * - constraint that matches nothing, layout
     - the same, with a good netlist
     - ``[WARNING STA-0366] port 'sp_bist_enable' not found``, then the floorplan stage stopped
   * - unconstrained endpoint
     - run quad-01, scan inputs left open
     - ``There are 11 unconstrained endpoints``, placement stopped
   * - illegal macro placement
     - the lane 1 SRAM moved 300 um east of lane 0's origin
     - ``place: macros ... overlap``, placement stopped
   * - unconnected supply pin
     - the ``VDDARRAY!`` connection removed from the grid script
     - ``pdn: 4 supply pins are not connected``, the grid stage stopped
   * - equivalence
     - the first job, with the control rule on
     - ``INCONCLUSIVE (exit 2)``, the target failed
   * - floorplan check
     - ``tests/cases/bad_quad_floorplan.def``
     - 18 checks failed; ``make check-floorplan-bad`` passes only when the check
       refuses it with exit code 1

Not yet covered by the CI flow: hold timing, shift-mode timing of the chains,
the clock tree, routing and the static drop.
