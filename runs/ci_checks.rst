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

CI with speed grade S150
------------------------

From commit ``a5bec76`` on, ``make ci-flow`` runs the S150 partition instead
of the released one (review G3): synthesis of both S150 levels, the S150
partition through placement with the floorplan and scan check and its bad
case, the equivalence proof of its placed netlist, and ``--early`` on the
placed S150 partition and the synthesized S150 top. ``make early-released``
then runs ``--early`` on the synthesized netlists of ``lsm_quad``,
``lsm_top`` and ``lsm_top_eco1``, and ``make ci`` ends with the lock, design
and bench of both S150 configurations at 6.6667 ns.

``.ci/run`` with an empty ``HOME`` and a bare environment on a clean checkout
of ``a5bec76`` passed in 2,006 s, while the clean-checkout ``make signoff`` of
release 1.4 ran beside it on eight more threads. Its longest parts were the
mutants of revision 02 (943 s) and of the partition (382 s) and the bench
runs (137 to 194 s for each configuration); ``ci-flow`` took 62 s. It was not
timed on an idle machine, so whether it stays near 20 minutes there is not
known from this run.

Each of the five ``--early`` runs printed its ``sdc`` and ``constrained``
lines. A probe copy of ``constraints/s150/crossings.sdc`` with the bound at
7.0 ns, not kept, was refused by ``--early`` on the synthesized S150 top:
``fail limits/func: set_max_delay: 7 (at most 6.5)``, and the same in
``shift`` and ``mbist``.

CI with derivative D512
-----------------------

From commit ``daaeea6`` on, ``make ci-flow`` runs the D512 partition (review H3):
synthesis of both D512 levels, the D512 partition through placement with the
floorplan and scan check, the released bad floorplan refused, the equivalence
proof of its placed netlist, and ``--early`` on the placed D512 partition and
the synthesized D512 top. ``make early-released`` runs ``--early`` on the
synthesized netlists of the three released and both S150 configurations.
Beside the flow, the sign-off command runs the lock, design, bench, coverage
and mutants of both D512 configurations at four threads each. The lock of
every other configuration follows, and the bench, coverage and mutants of the
locked configurations are left to ``make signoff``.

``.ci/run`` with an empty ``HOME`` on a clean checkout of ``daaeea6``, on an
otherwise idle machine, passed in 959 s. The D512 top's mutants were the
longest part (958 s, beside everything else); the partition's bench, coverage
and mutants took 361 s and ``ci-flow`` 63 s.

.. code-block:: text

   ci: flow 0, early 0, checks 0, locks 0, D512 partition 0, D512 top 0, 958 s

CI with revision 03
-------------------

From commit ``40b31cb`` on, CI also runs revision 03's bench (``make
eco2-bench``) and its refusal of revision 02's RTL (``make eco2-bench-bad``),
the reset-crossing check of revision 03's and D512's synthesized tops with its
bad cases (``make check-rdc-eco2``, ``check-rdc-d512``, ``check-rdc-bad``,
``check-rdc-cases``), and, from ``94d6a22`` on, the lock and the early
sign-off of the four revision 03 configurations on their synthesized netlists.

``.ci/run`` with an empty ``HOME`` on a clean checkout of ``96f9468`` passed in
1,788 s. It ran beside four sign-off runs of the work tree, so the time is not
that of an idle machine.

.. code-block:: text

   ci: flow 0, early 0, checks 0, locks 0, D512 partition 0, D512 top 0, 1788 s

From commit ``1b16e2e`` on, CI also runs the refusal of a comma search blind to
one K28.5 form at one window position (``make eco2-comma-bad``, two bad cases,
``bench_single_form_commas.rst``). ``.ci/run`` with an empty ``HOME`` and only
``PATH`` in its environment, on a clean checkout of ``5df5233``, passed in
1,556 s on an otherwise idle machine:

.. code-block:: text

   eco2-comma-bad minus: PASS, the single-form phase refused it
   eco2-comma-bad plus: PASS, the single-form phase refused it
   ci: flow 0, early 0, checks 0, locks 0, D512 partition 0, D512 top 0, 1554 s

On a clean checkout of ``b1a4fb0``, whose top stages read the routed
partition's views by default, ``.ci/run`` with an empty ``HOME`` and only
``PATH`` in its environment passed in 1,537 s on an otherwise idle machine
(CI builds no top layout, so the change does not reach it):

.. code-block:: text

   ci: flow 0, early 0, checks 0, locks 0, D512 partition 0, D512 top 0, 1536 s

On a clean checkout of ``7e49f7a``, with the tops' filler-rule fill step and
the top configurations running the kit's extra rules (``fill_rules.rst``),
``.ci/run`` with an empty ``HOME`` and only ``PATH`` in its environment passed
in 1,183 s on a fresh machine, with two sign-off deck runs (four threads each)
beside it for its first 17 minutes. CI builds no top layout and runs no deck,
so neither change reaches it beyond the lock and early runs:

.. code-block:: text

   ci: flow 0, early 0, checks 0, locks 0, D512 partition 0, D512 top 0, 1181 s
