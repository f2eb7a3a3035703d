Revision 03's bench: the model's drop of lock
=============================================

The first sign-off run of ``lsm_quad_r03`` failed its coverage check on the
``reset`` run, which passed in the bench check of the same run. Verilator's
coverage build draws the payload in another order, and the run's first-window
phase then met a case that the other builds had not:

.. code-block:: text

   [8695] first window after a core reset: a comma made with the previous word's reset value is not searched
   ERROR cycle 8761: link 5: decoded word valid=0 data=faf3244d k=0 err=0, model valid=1 data=faf3244d k=0 err=0 known=1111
   ERROR cycle 8762: link 5: decoded word valid=0 data=7a73d9bc k=1 err=0, model valid=1 data=7a73d9bc k=1 err=0 known=1111

The same phase failed in the simulator with seed 5 on link 1, and a trace of
that link (``+trace_link=1``) gave the cause. After the reset the link locked
at offset 36 on the first comma, then decoded four errored words in a row
(windows 8744 to 8747), while windows 8745 to 8749 each held a comma at
offset 30. The model dropped lock in window 8747 and locked again at 30 in
window 8748. The design drops lock when its decoder sees the fourth errored
word, which is two windows later: windows 8748 and 8749 were still delivered
at offset 30 (rule 3 had moved the link there at 8747), windows 8750 to 8752
were unlocked, and the link locked again at the next comma, in window 8752.
The model's word stream was valid four words before the design's, beyond the
two words of lock timing that the bench allows.

*Interface* (Lock) said only that the link drops lock. Rule 4 now gives the
window in which the drop takes effect, and the model follows it: it counts
errored words in two bits, as the decoder does, and clears lock in the second
window after the fourth, in place of rules 2 and 3 there. Revision 02's
bench, locked with its release, keeps the early drop, and its runs pass with
their seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``reset`` on revision 03's RTL, seeds 2 to 25, in the simulator
     - seed 5 fails, 23 pass
     - every seed passes
   * - the twelve runs of revision 03, seeds 1 to 16 (192 runs)
     - not run
     - all pass
   * - the twelve runs of D512
     - pass
     - pass
   * - sign-off of ``lsm_quad_r03``, coverage
     - ``reset`` fails in the coverage build
     - pass (SIGNOFF PASS)

The sign-off runs of revision 03 and of D512 were all made again with the
mended bench (``r03.rst``, ``d512.rst``).
