Verification
============

The testbench ``tb/lsm_tb.sv`` drives ``lsm_top`` at its ports only and checks
every decoded word and every stream beat against the reference model in
``tb/lsm_ref_pkg.sv``. Both were written from *Interface*, not from the RTL.
The model holds the 8b/10b code table (built from the 5b/6b and 3b/4b
sub-block tables), the lock rules, the capture windows and the event format.
The bench rebuilds the 16 buffer windows from the decoded outputs and the
counter values that it sees at the ports, so it needs no access inside the
design. It tests each partition where it stands.

You select a run with ``+test=NAME`` and a seed with ``+seed=N``. Each run ends
with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. All ten runs together
take about 2.8 s of simulation on the RTL.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - Random payload with commas on all 16 links, a 128 + 128 window, random
       offsets, one trigger and a full drain with ``daq_tready`` high, during
       which each drained link re-arms and captures again. Capture states are
       read in mid-drain, and ``WINDOW`` and the offsets are rewritten during
       the event. A second event follows. Prints ``drain_cycles`` and gives
       the activity for power.
   * - ``comma``
     - Every link slips one bit at a time through all 40 offsets, locking
       from unlocked or by the relock rule. The link latency is measured on
       every link at every offset (finding R1). Then every one-bit change of
       both K28.5 forms is sent at all 40 window positions on every link,
       once while the links are unlocked and in three windows in a row while
       they are locked. No link may lock, move or drop on them.
   * - ``code``
     - All 268 codes in both disparities, invalid symbols, disparity errors,
       loss of lock after four errored words and relock. A bit error that
       makes D12.5 into K28.5, and legal K28.5 in symbols 1 to 3, must not
       move the link. Two words with K28.5 in symbol 2 name a new position
       twice without moving the link, so the disparity errors in the two
       words after them must still be flagged. A real slip relocks after
       three commas (case S3).
   * - ``windows``
     - Windows 1 + 0, 0 + 1, 3 + 2, 2 + 2, 0 + 100 and 256 + 0 (case S5),
       offsets 0, 31 and mixed. The freeze latency is measured on every link
       from the stamps.
   * - ``trigger``
     - Each term of the trigger units, prescale and its restart, arming, two
       units in one cycle, orbit reset against bunch zero, and the counters.
   * - ``refused``
     - Requests one cycle before, at and after the cycle in which the links
       fill after a core reset; a second trigger three cycles after an
       accepted one with offsets of 31 and ``post`` of 100 (case S1); triggers
       during a drain, right after the trailer and right after BIST (finding
       R2).
   * - ``backpressure``
     - Random ``daq_tready``, stalls of 400 and 600 cycles, and ready every
       other cycle, with the data held while stalled.
   * - ``ahb``
     - Reset values, ERROR for unmapped, misaligned and wrong-size accesses
       and refused ``WINDOW`` writes, field masks, read-only and
       clear-on-write registers, zero-wait OKAY for IDLE and BUSY. Each reset
       alone, at 80 ns, in every cycle of a write, with the first access in the
       first address phase after the reset ends and a check that no write is
       replayed (finding R5).
   * - ``bist``
     - BIST by ``mbist_en`` in mid-capture with a second start ignored; BIST
       by register during a drain, with the event arriving intact and no event
       for the BIST stop (case S2); triggers refused during and after BIST,
       and capture afterwards (finding R4). A third BIST run starts by
       ``mbist_en`` two cycles after a trigger is accepted, before any link
       has stopped, and that event must still arrive intact before the BIST
       stops the links.
   * - ``reset``
     - A core reset in mid-drain, whose packet the reset marker closes (finding
       R7, case S4), an AHB reset in mid-drain that the event survives, and
       both resets together after a trigger, each at 80 ns with a random phase
       and a first access after the release.

Figures
-------

Every run that checks a latency prints the largest value it measured over the
16 links, and fails if the links differ. The sign-off goals bound the largest
and the spread over all runs (finding R6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs
     - Value
   * - ``drain_cycles``
     - ``workload``
     - 6,165
   * - ``link_latency_cycles``
     - ``workload``, ``comma``, ``code``
     - 5
   * - ``freeze_latency_cycles``
     - the other event runs
     - 4

The figures come from the bench check on the RTL at commit ``0443344``.

Not covered
-----------

* A failing SRAM, since no port can make one. The BIST compare and its
  sticky fail flags are exercised only with passing memories.
* Scan and ``test_mode``, which the project's scan shift simulation covers on
  the netlists.
* ``mbist_en`` falling during a run, and the wrap of the 16-bit and 32-bit
  counters.
* The partition's ports in isolation.
* Clock-gate enables that only save power. With the gate of an SRAM or of a
  link's capture logic held open, every register behind it keeps its value.
* The SRAM wrapper's guard cycles, since the BIST controller never places an
  access in them. The wrapper's assertion is their only check.
* The first two words that a link writes after a BIST re-arm. A link is
  filled only ``pre`` words later, so no window reaches back to them before
  they are overwritten.
* Register values that are overwritten before anything reads them: the
  reset values of the spine's BIST enable and of the BIST controller's wait
  counter, and the relock count left by a loss of lock.
* The reset of the first stage of the core half's request synchronizer, and
  the exact edge at which the core half of the AHB bridge leaves reset. The
  AHB half stays in reset for at least one more ``clk_ahb`` edge and holds
  the request toggle low, so the core half sees the same idle request
  either way.
* Shifter offsets above 39, which the offset register never holds.
