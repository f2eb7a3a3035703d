Revision 03's bench: each K28.5 form alone
==========================================

The first sign-off run of ``lsm_top_s150_r03`` (with ``--record``) passed every
check but ``mutants``: 25 of 30 in the main draw, under the bar of 85%. Four of
the five survivors are those of revision 02's top, each listed with its reason
in the verification guide (Mutants). The fifth was new:

.. code-block:: text

   survivor 20 (all): rtl/lsm_comma_detect.sv:16: 'window[position +: 10] == COMMA_PLUS' stuck at 0 in
   '(window[position +: 10] == COMMA_MINUS) || (window[position +: 10] == COMMA_PLUS)',
   in the logic of u_quad2.g_lane[2].u_lane.u_align.comma

The mutated netlist of that run holds the change on one compare of the
unrolled loop, ``window[9:0] == 10'h283``: link 10 does not see K28.5 with
positive disparity at position 0 of its search window. The S150 partition's
run had left the same kind of survivor with the negative form (survivor 31).
The random payload carries commas of both forms, so a link that misses one
comma locks at the next one, within the two words of lock timing that the
bench allows, and no run failed.

The bench
---------

The ``comma`` run gains a last phase (``eco/eco2/bench.patch``). For each form
and each of the 40 window positions, six zero words drop lock on every link,
one window holds a comma of that form at that position, and 36 filler words
follow, which decode without error at every offset. Each link must be locked at
that position in the model, and ``LOCKED`` must read ``0000FFFF`` while the
filler words run. The phase ends with a summary line that names the links and
the number of form and position pairs that missed, printed past the bench's
limit of printed errors.

The first version of the phase locked every link again at its own offset, and
the model then flagged disparity errors in the payload that the design did not:

.. code-block:: text

   [14864] K28.5 with negative disparity alone locks every link
   ERROR cycle 14911: link 11: decoded word valid=1 data=f6b5b5b5 k=0 err=0, model valid=1 data=f6b5b5b5 k=0 err=1 known=1111

The model made its running disparity unknown only at an offset change, and
kept it when a link dropped and locked again at the same offset. *Interface*
(Decoding) makes it unknown whenever a link locks, and so does the design.
Revision 03's model, and each of its shifted copies, now forgets the disparity
at every lock. Revision 02's bench, locked with its release, keeps the old
model; its ``code`` run already slips each relocking link by one bit for this
reason.

D512's bench patch (``d512/bench.patch``) was taken again over the new
revision 03 bench: the same changes at new line numbers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``comma`` on revision 03's RTL, seeds 1 to 16, and on D512's
     - all pass
   * - the twelve runs on revision 03's RTL and on D512's, seeds 1 to 16
       (192 runs each)
     - all pass
   * - link 2 of each partition blind to K28.5 with negative disparity at
       position 0 (``tests/cases/r03_comma_minus_blind.patch``)
     - refused: ``single-form commas: links 4444 not locked at 1 of 80 form
       and position pairs``. The ``comma`` run without the new phase caught it
       with one error, on link 2 in the slip phase.
   * - the same with the positive form
       (``tests/cases/r03_comma_plus_blind.patch``)
     - refused with the same line. The ``comma`` run without the new phase
       passed it.

``make eco2-comma-bad`` runs both bad cases, and CI runs it. The sign-off runs
of revision 03's four levels and of D512's two were made again with this bench
(``r03.rst``, ``d512.rst``).
