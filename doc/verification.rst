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
with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The bench starts with
both resets high and drives them low at time 0, so that every register is
cleared by a reset edge before the first clock edge, also in a four-state
simulation. All twelve runs together take 3.9 s of simulation on the RTL at
the top and 4.9 s at the partition (``rtl_simulation_s`` of the sign-off runs
of release 1.2).

Every run begins with a power-on reset. Both resets are high at time zero,
fall together at 100 ns, once every reset synchronizer holds a 1, and rise
again at about 200 ns, well over the 80 ns that *Interface* (Resets) asks.
A reset that is already low at time zero gives the reset nets no falling
edge, and a simulation model of an asynchronous-reset flip-flop clears only on
that edge or on a clock edge during reset. A register behind a clock gate that
starts closed would then keep its start value. The bench judges no output
before the resets fall, and the design's assertions are off until then.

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
       the activity for power. It also prints the span of the first event's
       words from link 3 (``quad_power_from_ns``, ``quad_power_to_ns``) and
       from link 15 (``top_power_from_ns``, ``top_power_to_ns``). In each span
       that level's other links capture again while the readout streams, and
       each level's sign-off takes its power and IR drop over its own span.
   * - ``comma``
     - Every link slips one bit at a time through all 40 offsets, locking
       from unlocked or by the relock rule. The link latency is measured on
       every link at every offset (finding R1). Then every one-bit change of
       both K28.5 forms is sent at all 40 window positions on every link,
       once while the links are unlocked and in three windows in a row while
       they are locked. No link may lock, move or drop on them. Last, each
       locked link sees one window with a comma at q1 and three with a comma
       at q2, where q2 differs from q1 in one bit of the position (bit l mod 6
       on link l). Rule 3 must restart its count at q2 and move the link there
       on the third window, and three windows with a comma at the link's own
       offset then move it back. Filler words between the windows decode
       without error at any offset, and differently at q2 than at the link's
       own offset.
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
       Each of the eight units then fires alone, is refused during its own
       event, counts both matches and reads its settings back. With the
       counters held, every unit steps each bit of its bunch-crossing, orbit
       and timing-word compares off on its own, which must never match, and
       then matches with every term holding.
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
       clear-on-write registers, zero-wait OKAY for IDLE and BUSY. Every unit
       matches in every cycle with all masks zero, and every unit's requests
       are refused and counted while ``ARM_REQ`` is set. Each reset alone, at
       80 ns, in every cycle of a write, with the first access in the first
       address phase after the reset ends and a check that no write is
       replayed (finding R5).
   * - ``bist``
     - BIST by ``mbist_en`` in mid-capture with a second start ignored; BIST
       by register during a drain, with the event arriving intact and no event
       for the BIST stop (case S2); triggers refused during and after BIST,
       and capture afterwards (finding R4). A third BIST run starts by
       ``mbist_en`` two cycles after a trigger is accepted, before any link
       has stopped, and that event must still arrive intact before the BIST
       stops the links. BIST is then requested by ``mbist_en`` in each cycle
       from a trigger's acceptance to the last stop strobe (``post`` of 3,
       offsets 0) and at three points of the drain, and every run passes with
       its event intact. A core reset in the middle of a March is followed
       by capture, an event and a full run.
   * - ``bist_fault``
     - Two BIST runs against failing SRAMs (see `Failing SRAMs`_): the first, started by
       ``mbist_en``, must raise ``mbist_fail`` and set exactly the flags of
       the links that ``+bist_fail_links=MASK`` (or ``+bist_fail_link=N``)
       names, and both pins and the flags must hold. The second, started by
       register, must clear them at its start and end with no flag, because
       the fault is gone by then. The bench runs it twice:
       ``+sram_defect=read0`` on the links of mask ``a5a5`` and
       ``+sram_defect=cell1`` (word 77, bit 30) on those of ``5a5a``, so that
       every lane of every partition has a failing SRAM in one of the two.
   * - ``reset``
     - A core reset in mid-drain, whose packet the reset marker closes (finding
       R7, case S4), an AHB reset in mid-drain that the event survives, and
       both resets together after a trigger, each at 80 ns with a random phase
       and a first access after the release. Each reset alone follows an even
       and an odd number of accesses, so that the bridge's request toggle is
       low and high. Last, a core reset with a word on every link that forms
       K28.5 at position 38 only with the reset value of the previous word,
       which must not lock a link, since the first window is not searched.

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

The figures come from the bench check on the RTL at commit ``0443344``. The
runs added up to commit ``4241202`` leave every figure unchanged, in the bench
check of both levels and in the simulator.

Mutants
-------

The sign-off command draws 30 mutants of the RTL and 20 more in control logic
at each level, and runs the twelve runs of the main bench on each, the two
with failing SRAMs among them (`Failing SRAMs`_). A mutant that no run fails
survives. A release counts the main bench as a sign-off run does.

.. list-table::
   :header-rows: 1

   * - Level
     - Main draw (30)
     - Control draw (20)
   * - partition
     - 28 caught
     - 19 caught
   * - top
     - 26 caught
     - 18 caught

The figures come from the mutants checks of both levels at commit
``374538c`` (``runs/bench_faults.rst``). The failing SRAMs catch three mutants
that no other run can: the BIST fail flags cleared throughout a run instead
of at its start (``lsm_quad_bist``, both levels' main draws) and the BIST
write command inverted (``lsm_quad_bist``, the partition's control draw).
Before release 1.2 these runs stood in an extra bench, which a release does
not count, and the top's main bench alone caught 25 of 30, under the bar of
85%.

Each survivor below was run again on the runs of this guide, which hold it to
the ports: a reset of each domain in mid-traffic, with the register holding
another value, for every lost reset, and BIST requested in each cycle of a
capture and during a drain for the SRAM guard and the BIST select edge. A BIST
run can't end during a capture or a drain, since it refuses triggers from its
request on and starts only after the drain. None of the survivors changes a
port in the way the specification lets you drive the block. The two
failing-SRAM runs start BIST twice from idle and read only the BIST and status
registers, with no capture window or drain, so they change none of the
reasons below.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level
     - Mutant
     - Why no port shows it
   * - both
     - The SRAM guard left out of the functional enable (``lsm_sram``)
     - The BIST controller stops every link 16 cycles before the select rises
       and re-arms them 16 cycles after it falls, and no drain runs in
       between, so no functional access ever falls in a guard cycle.
   * - both
     - An SRAM clock-gate enable held high (``bist_busy`` or ``read_pending``
       in ``lsm_lane``)
     - The gate is already open in every cycle in which the wrapper or its
       macro changes state, so the extra clocks only cost power.
   * - top
     - ``bist_busy`` of an SRAM wrapper stuck low (``lsm_sram``)
     - The gate closes as the select falls, so the wrapper leaves BIST mode at
       the re-arm and blocks the first two capture writes. A link is filled
       only ``pre`` words after its re-arm, so no window reaches back to them.
   * - top
     - The spine's BIST enable, or the first stage of the core half's request
       synchronizer, without reset (``lsm_spine``, ``lsm_sync``)
     - Both registers are loaded from a register that the same reset clears at
       once, and the reset lasts at least 11 core cycles, so they hold 0 from
       the first core edge of the reset on. The partition and the core half of
       the bridge leave reset later still.
   * - top
     - The first stage of the AHB reset's synchronizer into the core domain
       stuck high (``lsm_reset_sync``)
     - The core half of the bridge leaves reset one ``clk_core`` edge earlier.
       The AHB half stays in reset for two ``clk_ahb`` edges and holds the
       request toggle low, so the core half sees the same idle request.
   * - partition
     - The write pointer advanced in the stop and re-arm cycles
       (``lsm_capture``)
     - The event in progress keeps its F and S. After the re-arm, F and S are
       only known relative to each other, because the re-arm cycle of a link
       is not given at the ports.

Where a draw falls short of the bars through these mutants alone, the
shortfall stands in the pending list with this reason.

Gate-level runs
---------------

The sign-off command's ``gatesim`` check runs the twelve runs of the main bench
on each level's synthesized and final netlist in Verilator, with cell models from
Liberty, from three random start states (``+verilator+rand+reset+2`` with
``+verilator+seed+`` 1 to 3) and from all ones (``+verilator+rand+reset+1``).
It offers no other start. At the top the partitions run as RTL, and for the
partition the four copies of its netlist run inside the top's RTL. You run it
with ``signoff run signoff/lsm_top.toml --only gatesim --out DIR`` (and
``lsm_quad.toml``).

With both resets low from time zero, 16 of the top's 20 items failed:
``workload``, ``windows``, ``trigger``, ``backpressure``, ``ahb`` and
``reset`` on both netlists from every random start, and the other four on the
synthesized netlist from seed 3. A waveform of the ``ahb`` run on the
synthesized top of the previous sign-off run, from a random start, showed the
cause: ``u_quad0.sp_rst_n`` and ``u_quad0.reset_release`` started at 0, so
the partition's reset never fell, and link 0's capture state started at 2
(stopped), which held its clock gate ``u_capture.u_gate`` closed. The state
was still 2 after the release, and ``CAPSTATE`` read ``00000002``. The
failures from seed 3 stopped at the first clock edge on the SRAM guard
assertion of a partition, before any reset had acted.

The table gives the runs that passed, of ten, on the current layouts of both
levels. Since ``build/`` keeps no commit, the netlists are named by their
sha256 prefixes: top ``1_synth.v`` ``2b7f01d3``, ``6_final.v`` ``9729ac1d``;
partition ``1_synth.v`` ``b47719fe``, ``6_final.v`` ``74ab883d``. The rows
with the reset low from zero ran the bench of commit ``3bf5e00`` on the same
netlists.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Bench
     - Seed 1
     - Seed 2
     - Seed 3
     - All ones
   * - ``lsm_top`` synthesized
     - reset low from zero
     - 4
     - 4
     - 0 (guard assertion)
     - 10
   * - ``lsm_top`` final
     - reset low from zero
     - 4
     - 4
     - 4
     - 10
   * - ``lsm_top`` synthesized
     - power-on reset
     - 10
     - 10
     - 10
     - 10
   * - ``lsm_top`` final
     - power-on reset
     - 10
     - 10
     - 10
     - 10
   * - ``lsm_quad`` synthesized
     - power-on reset
     - 10
     - 10
     - 10
     - 10
   * - ``lsm_quad`` final
     - power-on reset
     - 10
     - 10
     - 10
     - 10

The command's compiled benches, run again from ten more random starts
(``+verilator+seed+`` 4 to 13), passed all 400 runs on the four netlists. The
bench with the power-on reset also passes all ten runs on the RTL in
Verilator (the command's ``bench`` check, ``drain_cycles`` 6,165, and its
``coverage`` check, 99.6% of lines and 97.6% of branches) and in the simulator
in four states from X, and the netlist checks' latency runs still pass.

Failing SRAMs
-------------

The kit's SRAM model never fails, and no port can make it fail. Both sign-off
configurations therefore name a model of the project's for the SRAM
(``tb/lsm_sram_model.sv``, under ``[[macro]] model``), which the command
simulates in place of the kit's in every bench, gate-level and mutant run. It
wraps the kit's model, which ``make sram-model`` copies under new names to
``build/sram_model/`` before any sign-off run, so its function is the kit's by
construction: every input goes to the kit's model, and without
``+sram_defect`` the read data comes out unchanged. With ``+sram_defect``, the
SRAMs of the links that ``+bist_fail_links=MASK`` (hexadecimal) or
``+bist_fail_link=N`` names get one faulty bit of read data:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``+sram_defect=``
     - Fault
   * - ``read0``
     - Bit ``+sram_defect_bit`` (default 5) of the read data held at 0 from
       time zero through the first ``+sram_defect_reads`` (default 384) BIST
       reads, which end halfway through the March's first read-1 element.
       The fault ends during the run, so a flag that is cleared during the run
       instead of at its start is lost and the run fails.
   * - ``cell0``, ``cell1``
     - Bit ``+sram_defect_bit`` of word ``+sram_defect_word`` stuck at 0 or 1
       through the first BIST run. Only a read that writes nothing returns the
       cell; a write with the read enable high returns the written data, as
       the kit's model does. A March whose write command is inverted reads
       nothing but the data it writes, and flags nothing.

The model finds its link from the digits after ``u_quad`` and ``g_lane[`` in
its own instance path, which a netlist keeps in its flattened names, so the
same runs serve the RTL and both netlists. It follows the kit's read register
at the same clock edge and under the same enables. A BIST start counts only
after BIST has read 256 words, because a random start state can raise the
BIST select before the reset acts. Both faults end before the run's second
BIST start, which must find every flag cleared.

The main bench of both levels runs ``bist_fault`` twice: ``read0`` on links
0, 2, 5, 7, 8, 10, 13 and 15, and ``cell1`` (word 77, bit 30) on the other
eight, so each lane position of each partition fails in one of them. A mutant
can change the flag logic of one link alone. ``make sram-fault-runs`` runs
both on the RTL and on the synthesized and final netlists of both levels in
the simulator, four states from X, and ``make sram-fault-runs-bad`` shows them
failing with the kit's model in place of the project's.

Memory BIST with a faulty SRAM
------------------------------

The ``bist_fault`` run is made to fail the BIST. The model
``tests/cases/sram_fault.sv`` stands in for the SRAM macro: it wraps the kit's
SRAM model, renamed in a copy made at run time, and puts one fault into the
SRAM of one link, found from the instance path (``u_quadQ``, ``g_lane[L]``).
The fault lasts until the SRAM's BIST select rises a second time. Plusargs
place it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusarg
     - Meaning
   * - ``+sram_fault=KIND``
     - ``stuck0`` or ``stuck1``: the bit reads 0 or 1. ``coupling``: a write
       that takes the bit of the aggressor word from 0 to 1 sets the same bit
       of the victim word. ``decoder``: the aggressor address selects the
       victim word instead of its own.
   * - ``+sram_fault_link=N``
     - Link of the faulty SRAM (0 to 15)
   * - ``+sram_fault_address=A``, ``+sram_fault_aggressor=B``
     - Victim word and aggressor word
   * - ``+sram_fault_bit=I``
     - Bit of the word (0 to 47)

March C- finds each of these faults. ``tests/cases/bist_faults.csv`` places
one fault in each of the 16 SRAMs (eight stuck-at, four coupling and four
decoder faults, spread over all four partitions and lanes) and adds one run
with no fault. ``scripts/bist_fault.py`` runs the table in the simulator, four
states from X, and fails a case where the run does not end with ``BENCH
PASS`` or the model placed no fault. The targets are in ``flow/bist.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``bist-fault-rtl``
     - The table on the RTL
   * - ``bist-fault-netlist``
     - The table on the final netlists of both levels
   * - ``bist-fault-bad``
     - Passes only when the run refuses a fault in link 6 with the flag of
       link 7 expected, and a flag of link 3 expected from the model without
       a fault, and when the script stops on a missing netlist

``make -f Makefile -f flow/bist.mk bist-fault-rtl bist-fault-netlist
bist-fault-bad`` ran on the netlists named in `Gate-level runs`_:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``bist-fault-rtl``
     - PASS, 17 cases in 10 s. Each faulty case flags its own link alone
       (``BIST_FAIL`` ``00000001`` to ``00008000``), the case with no fault
       flags none, and every second run ends with no flag.
   * - ``bist-fault-netlist``
     - PASS, the same 17 results in 30 s
   * - ``bist-fault-bad``
     - PASS. The wrong flag is refused (``BIST_FAIL`` reads ``00000040``,
       ``00000080`` expected), the missing fault is refused (``mbist_fail`` 0
       with ``mbist_done``), and the missing netlist ends the script with
       exit code 2.

Revision 02
-----------

Revision 02 (ECO 1) puts each link's lock flag into bit 7 of its header beat
and raises ``ID`` to ``32'h4C53_4D02`` (*Interface*, Lock flag in the link
header). Its bench is the release bench with ``eco/eco1/bench.patch`` applied,
and its RTL the release RTL with ``eco/eco1/rtl.patch``. Make applies both to
copies under ``build/eco1/``, and ``designs/lsm_top_eco1.json`` names the
copies. The run list is the release's twelve runs, and every revision 01 check
stays.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What changed
   * - Model
     - ``link_header`` takes the lock flag, and ``ID_VALUE`` is
       ``32'h4C53_4D02``. The ``ahb`` run reads it.
   * - Header bit 7
     - The bench keeps each link's lock state after every comma window, from
       the model's lock rules, and judges each header that enters the output
       stage at edge h by the state after the window sampled at edge h-3. A
       change in the windows sampled at h-4 or h-3 lets either value pass.
       A header that may have waited in the skid entry widens that range back
       to the edge after the previous beat was shown.
   * - ``code`` run
     - A new phase drains two events. In the first, link 3 is unlocked
       throughout, so its header carries 0. In the second, the even links
       lock and the odd links lose lock at times from seven cycles before
       their header's entry to the entry itself, so that four headers fall
       inside the window and the rest on either side of it.

The relation of three edges and the window of two were measured on the RTL
with a probe of the comma and code runs, and the code run prints them again:
locks decided five to seven cycles before the entry show 1 and those zero to
two cycles before show 0, and losses the other way round. Under back-pressure
a probe of the ``backpressure``, ``workload`` and ``reset`` runs found every
real entry edge inside the range that the bench works out.

.. list-table::
   :header-rows: 1

   * - Run or check
     - Result
   * - twelve runs on the patched RTL (``make eco1-bench``)
     - all pass, 4.69 s of simulation (``rtl_simulation_s``)
   * - the patched bench on revision 01's RTL (``make eco1-bench-bad``)
     - refused by the ``ahb`` run (``ID`` reads ``4c534d01``) and by the
       ``code`` run (a link header with bit 7 at 0 where 1 is expected)
   * - coverage of revision 02
     - lines 99.80%, branches 97.88%
   * - mutants of revision 02
     - 26 of 30 and 18 of 20, the same survivors as the release's top
   * - gate-level runs of the ECO's netlist (sign-off ``gatesim``)
     - 24 of 24 items, from three random starts and all ones
   * - ``ahb`` and ``code`` runs on the ECO's netlist
       (``make eco1-change-netlist``)
     - pass, and fail on release 1.2's netlist
   * - scan flush, four-state reset check, latencies and BIST, BIST with a
       faulty SRAM (``make netlist-checks-eco1``)
     - 20 chains shift their traced length; 7 control outputs known after
       every reset, on the patched RTL and the netlist; link latency 5 and
       freeze latency 4 on the netlists; 17 of 17 fault cases flag exactly
       their SRAM
   * - failing-SRAM runs (``make sram-fault-runs-eco1``)
     - both runs pass on the patched RTL, the reference netlist and the
       ECO's netlist

The figures are those of the sign-off run of layout eco1-02 and of the
netlist checks on it (``runs/eco1.rst``). None of the survivors is in the
changed logic. A probe with hand-made
mutants of the header bit (tied to 1, inverted, and each of the four select
bits of ``fmt_link`` flipped) failed the ``code`` run every time. The probe's
copies are not kept.

Two weaknesses stay. The window accepts either value for any change in its
two windows, so a design whose gained locks also showed two cycles late would
pass there; the edges on both sides of the window are checked exactly. The
model makes its running disparity unknown only at an offset change, so it
keeps the disparity when a link locks again at its old offset. This differs
from *Interface* (Decoding), where the disparity is unknown whenever a link
locks, so the new phase of the ``code`` run slips the relocking links by one
bit and each of them locks at a new offset. Revision 03's model forgets the
disparity at every lock (`Revision 03`_).

Revision 03
-----------

Revision 03's bench is revision 02's with ``eco/eco2/bench.patch`` applied, and
its RTL revision 02's with ``eco/eco2/rtl.patch``. Make applies all four
patches to copies under ``build/eco2/``, and ``designs/lsm_top_eco2.json``
names them. The run list stays the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What changed
   * - ``refused`` run
     - A new last phase sets ``WINDOW`` to 2/0 and every offset to 0, enables
       unit 0 with every mask 0, so that it requests in every cycle, and holds
       ``daq_tready`` high in 80% of the cycles at random, for 400 events. The
       monitor takes each event as it comes. For every link of every event
       after the first, the words that the link had written since its re-arm
       before the accepting cycle are F - S - 3, where S is the link's stop
       pointer in the event before, since a re-armed link writes from S on and
       the trigger word is written four edges after the match edge. Each
       must be at least ``pre``.
   * - ``comma`` run
     - A new last phase sends each K28.5 form alone. For each form and each of
       the 40 window positions, six zero words drop lock on every link, then
       one window holds a comma of that form at that position, and 36 filler
       words follow, which are valid at every offset. Each link must be
       locked at that position in the model, and ``LOCKED`` must read
       ``0000FFFF`` while the filler words run. A summary line names the
       links and the number of form and position pairs that missed.
   * - First access after a reset
     - is made in the address phase that ends at the fifth rising edge of
       ``clk_ahb`` after the later reset pin rose, and must get OKAY.
   * - Core reset in a write
     - The reset falls 1 ns after the falling edge of ``clk_ahb`` in each
       cycle from the write's address phase to the one after its data phase.
       OKAY is accepted for a fall in the last three cycles of the data
       phase or later, and ERROR for a fall before the cycle in which the
       ERROR ends. A fall in the fourth-to-last cycle or earlier must
       therefore give ERROR, which *Interface* leaves open for the
       fourth-to-last: the simulator's synchronizer never resolves late.
       ``make eco2-bench`` at commit ``2ca5405`` (``ahb`` run, seed 1) gave
       OKAY for falls in cycles 5 to 7 of the seven-cycle data phase and
       after it, and ERROR for earlier ones.
   * - Model
     - ``ID_VALUE`` is ``32'h4C53_4D03``. The fourth errored word in a row
       drops lock in the second window after it, in place of rules 2 and 3
       there (*Interface*, Lock), as the design does. Revision 02's model
       drops it at once, and then relocks up to four words early where
       commas follow the drop. Revision 03's timing met that case in the
       ``reset`` run's first-window phase, with seed 5 in the simulator and
       seed 1 in Verilator's coverage build. The running disparity is
       unknown after an offset change and whenever a link locks, in the
       model and in its shifted copies; revision 02's model forgets it only
       at an offset change, which the ``comma`` run's new phase met when
       every link locked again at its old offset.

.. list-table::
   :header-rows: 1

   * - Run or check
     - Result
   * - twelve runs on the patched RTL (``make eco2-bench``)
     - all pass; the new phase of ``refused`` takes 401 events, and the
       fewest words written before an accepting cycle is 4
   * - the twelve runs with seeds 1 to 16
     - all 192 pass, and all 192 of D512
   * - the patched bench on revision 02's RTL (``make eco2-bench-bad``)
     - refused by the ``ahb`` run (``ID``) and by the ``refused`` run, where
       link 15 had written one word when the trigger was accepted, first in
       event 11
   * - revision 03's RTL with link 2 of each partition blind to one K28.5
       form at window position 0, each form (``make eco2-comma-bad``,
       ``tests/cases/r03_comma_*_blind.patch``)
     - both refused by the ``comma`` run's new phase, at 1 of 80 form and
       position pairs on links 2, 6, 10 and 14; the ``comma`` run without that
       phase caught the negative form with one error and passed the positive
       form
   * - reset crossings (``make check-rdc-eco2``, ``make check-rdc-bad``)
     - no crossing left in revision 03's top; 507 groups in revision 02's
       (`Reset-domain crossings`_)

The sign-off runs of revision 03's levels draw their mutants from revision
03's RTL, so the draws differ from revision 02's. Two kinds of survivor
were new:

* A capture write pointer that also steps in the stop and re-arm cycles
  (``write_enable`` held at 1 as the increment's condition in
  ``lsm_capture``), in the control draw of both revision 03 partitions. A
  re-armed link then writes from S + 2 on, two addresses later than
  *Interface* (Capture) gives, and the skipped addresses are never in a
  window that the coordinator can accept. The fill judge of the ``refused``
  run takes F - S - 3 as a lower bound, so it reads two words more and
  passes. A test needs the cycle of the re-arm, which the ports do not show,
  and the bench has none; the survivor stays listed.
* One window position's compare of one K28.5 form stuck at 0 in
  ``lsm_comma_detect``: K28.5 with negative disparity in the S150
  partition's main draw, K28.5 with positive disparity at position 0 of
  link 10 in the S150 top's, which took that draw to 25 of 30, under the
  bar of 85%. The random payload carries commas of both forms, and a link
  that misses one comma locks at the next, within the lock timing that the
  bench allows. The ``comma`` run's new phase sends each form alone at each
  position and catches both kinds (``make eco2-comma-bad``;
  ``runs/bench_single_form_commas.rst``).

The timing of a reset against a transfer is a few picoseconds in the bench,
so it shows the mended bridge only through the cycle counts. The torn
write and the mixed state of revision 02 need the reset inside a flop's
setup window, which zero-delay simulation does not model, and only the
reset-crossing check judges them. Revision 02's bench is locked with its
release and keeps the early drop of lock. Its runs pass with their seeds, and a
payload with commas right after a drop would fail it as a miss of the bench.

Speed grade S150
----------------

Speed grade S150 runs revision 02's RTL and bench at 6.6667 ns: the partition
with the release bench (``designs/lsm_quad_s150.json``), the top with the
patched bench of revision 02 (``designs/lsm_top_s150.json``), each with the
same twelve runs as its 137.5 MHz twin. The sign-off command adds the
``+period_ns`` of the design description's first clock to every run, and the
project's netlist checks take the period from the same file, so every run of
S150 is at 6.6667 ns. Nothing in the bench depends on the period but the
clock itself: latencies, windows and the drain are counted in cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Target
   * - sign-off ``bench``, ``coverage``, ``mutants``, ``gatesim`` of both S150
       configurations
     - the release's bars; the same runs as the 137.5 MHz twins
   * - ``make scan-flush-s150``
     - every chain of both S150 netlists shifts its traced length
   * - ``make reset-xcheck-s150``
     - the S150 top's RTL and both final netlists: every control output
       known after every reset, from X
   * - ``make netlist-latency-s150``
     - the ``comma``, ``windows`` and ``bist`` runs on the S150 netlists
       (and first on the RTL): 5 and 4 cycles on every link
   * - ``make bist-fault-s150``
     - the 17 SRAM faults on the S150 netlists, each flagging its SRAM alone
   * - ``make s150-change-netlist``
     - the ``ahb`` and ``code`` runs of revision 02 on the S150 netlists
   * - ``make sram-fault-runs-s150``
     - the two failing-SRAM runs on the RTL and the synthesized and final
       S150 netlists

The figures of each run are in ``runs/s150.rst`` and ``runs/release_1_4.rst``.

Derivative D512
---------------

D512's bench is revision 03's with ``d512/bench.patch`` and its SRAM model
``d512/sram_model.patch``, which make applies to copies in ``build/d512/``.
The reference model follows *Interface* (Derivative D512): 512-word windows,
the 10-bit ``pre`` and ``post`` in ``WINDOW`` and event beat 3, the ninth bits
of F and S in header bits 6 and 5, ``ID`` ``32'h4C53_4D83``, ``DEPTH`` at
0x044 and a drain of at most 12,350 cycles. Both D512 levels run the same
twelve runs (``designs/lsm_quad_d512.json``, ``designs/lsm_top_d512.json``),
which the sign-off command's design check caps at twelve, so the new cases
live in the runs that already test their area:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What D512 adds
   * - ``workload``
     - windows of 256 + 256 words on every link; ``FIGURE drain_cycles``
       reads the full 512-word drain of all 16 links (12,309 beats)
   * - ``windows``
     - windows of 1 and 512 words, 512/0, 0/512 and 212/300; it counts link
       headers whose F, S or both exceed 255 and fails if a kind is missing
   * - ``refused``
     - after a reset, ``pre`` 300 and ``post`` 0, with the first accepted
       match required exactly 2 cycles after the fill edge; then ``pre`` 512
       and ``post`` 0, a trigger right after link 15's re-arm refused, and a
       trigger in every cycle from 412 to 612 cycles after the trailer, of
       which the first accepted must be the fill edge plus 2
   * - ``ahb``
     - ``ID`` and ``DEPTH``, a write to ``DEPTH`` that changes nothing,
       ``pre + post`` of 513 and other bad windows refused with ERROR and
       ``WINDOW`` read back after each, the unmapped address at 0x048
   * - ``bist_fault``
     - the 512x64 model faults words up to 511 and bits up to 63; the second
       run also gives link 12 a stuck bit at word 511, bit 63, and link 14 one
       at word 300, bit 55, which only a March over every word and bit finds

The fill runs trigger at the exact edge on purpose (review H1). A run that
waits ``pre`` + 20 cycles before a trigger passes a fill count that is not
cleared on re-arm, or that sets ``FILLED`` a word early. On scratch copies of
the RTL the runs were seen to fail as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change to a copy of the D512 RTL
     - Result
   * - fill count cut back to 9 bits in ``lsm_capture``
     - ``windows`` and ``refused`` fail; the other ten pass
   * - fill count not cleared on re-arm
     - ``refused`` fails; ``windows`` passes
   * - ``FILLED`` one word early
     - ``refused`` fails (1 cycle after the fill edge, 2 expected)
   * - BIST comparing bits 47 to 0 only
     - the second ``bist_fault`` run fails (links 12 and 14 not flagged)
   * - BIST over words 0 to 255 only
     - the second ``bist_fault`` run fails

The twelve runs take 22 to 26 s of simulation at each level (sign-off
``rtl_simulation_s``), against 14 to 16 s for revision 03 at 256 words, because
BIST covers twice the words and the windows are longer.
The workload gives ``drain_cycles`` 12,309, ``link_latency_cycles`` 5 and
``freeze_latency_cycles`` 4. Coverage and mutants below are those of the
sign-off runs of d512-quad-04 and d512-top-04 (``runs/d512.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage, lines and branches
     - Mutants (revision 02)
   * - ``lsm_top_d512``
     - 99.80%, 97.71%
     - 26/30, 18/20 (26/30, 18/20)
   * - ``lsm_quad_d512``
     - 100%, 98.77%
     - 28/30, 20/20 (28/30, 19/20)

The mutants that survive at D512 are those of revision 02 (`Mutants`_): the
spine's ``bist_en`` register and ``u_req_sync.stage1`` without reset, the core
half of the bridge's reset synchronizer stuck at 1, ``bist_mode`` and
``read_pending`` held at 1 (only the SRAM clock gate), ``bist_busy`` held at 0
(two writes of link 9 that no window can reach), and the guard term of the
SRAM enable (no functional access falls in a guard cycle).

The project's netlist checks run on D512's final netlists too
(``flow/d512_checks.mk``), each with its bad cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Target
   * - ``make scan-flush-d512``
     - the partition's 4 chains of 439 and the top's 20 chains (10,236
       flip-flops) shift their traced lengths
   * - ``make reset-xcheck-d512``
     - the D512 RTL and both final netlists, with the reset check's bench
       patched for D512 (``d512/reset_xcheck.patch``): every control output
       known after every reset, from X
   * - ``make netlist-latency-d512``
     - 5 and 4 cycles on every link, on the RTL and the final netlists
   * - ``make bist-fault-d512``
     - 17 SRAM faults of ``tests/cases/bist_faults_d512.csv`` through the
       512x64 fault model ``tests/cases/sram_fault_d512.sv``, in words up to
       511 and bits up to 63, and decoder faults whose addresses differ in bit
       8 alone; each flags its SRAM alone
   * - ``make d512-change-netlist``
     - the ``ahb`` and ``code`` runs on the final netlists; refused on a copy
       that reads revision 02's ``ID`` and one without the header's lock bit
   * - ``make sram-fault-runs-d512``
     - the two failing-SRAM runs on the RTL and the synthesized and final
       netlists

Reset-domain crossings
----------------------

``scripts/check_reset_crossings.py`` follows every data, scan and enable pin
of the top's flops and clock gates back through the logic of a synthesized
netlist, to the flops and reset nets that drive it. Each source carries the
reset pins whose assertion can change it at once: a reset net those behind
it, a flop those of its own reset, and a reset synchronizer's output those of
its synchronizer's reset. A source that carries a reset which does not also
clear the flop it feeds is a crossing, since that reset alone can change the
flop's input at any time against its clock. A clock gate's enable is judged
with the resets common to every flop behind the gate. The partitions are
black boxes: their inputs are not judged and their outputs count as cleared
by no reset.

The check holds ``scan_en`` and ``test_mode`` low and follows only the inputs
on which each cell's Liberty function still depends, so scan shift paths and
the test-mode leg of the reset multiplexers drop out. The first stage of an
``lsm_sync`` (``*u_*sync.stage1*``) may take any input. A waiver file holds
lines of a sink pattern, a source pattern and a reason, matched against the
registers that the report names. A waiver that matches nothing fails the
check.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Target
   * - ``make check-rdc-eco2``
     - revision 03's synthesized top, ``build/lsm_top_eco2/1_synth.v``, with
       ``eco/eco2/rdc.waivers``: no crossing left; report in
       ``build/lsm_top_eco2/reports``
   * - ``make check-rdc-d512``
     - derivative D512's synthesized top, with the same waivers
   * - ``make check-rdc-bad``
     - revision 02's synthesized top, ``build/lsm_top_eco1/1_synth.v``,
       refused
   * - ``make check-rdc-cases``
     - ``tests/cases/rdc_bad.v`` refused, ``tests/cases/rdc_good.v`` passed,
       the bad case passed with ``tests/cases/rdc_bad.waivers``; a missing
       netlist, an undefined cell and a missing reset port end with exit
       code 2

Revision 02's top and the release top give the same 507 crossing groups, into
1,572 register bits from nine sources, all in ``lsm_ahb_regs``:

* ``access``, ``access_write``, ``access_addr`` and ``access_wdata``, which
  either reset clears, feed the register bank, the counters and arming of
  ``u_freeze_coord`` and the settings, counters and clock-gate enables of all
  eight trigger units, which the core reset alone clears. An AHB reset can
  tear a register write.
* ``core_rst_ahb_n`` (``u_core_reset_ahb_sync.stage2``) drives the next state
  of ``ahb_state``, ``ahb_hrdata`` and the ``held_*`` registers, which the AHB
  reset alone clears. The core reset also clears ``req_toggle`` and
  ``u_ack_sync``, which feed ``ahb_state`` and ``ahb_hrdata``, and
  ``resp_error`` and ``resp_rdata``, which the AHB half takes as the response.

In revision 03 each reset clears only its own half of the bridge, and each
half learns of the other's reset through a synchronizer (*Specification*,
Revision 03). Two groups of crossings stay, each waived with its reason in
``eco/eco2/rdc.waivers``. The held request (``held_*``), which the core reset
clears, is loaded under the AHB state machine, and the response (``resp_*``),
which the AHB reset clears, is loaded from the core's registers. Neither
value is taken by the other half unless its toggle has been seen after the
other reset's flag, which the check cannot see. ``make check-rdc-eco2`` reports
145 groups, all of them in these two waivers.

The trigger units' gate enables also take ``~rst_n``, the core reset's
synchronizer output, on purpose. The flops behind those gates are cleared by
the same reset, so that is no crossing.

Not covered
-----------

* SRAM faults other than the two of the bench's ``bist_fault`` runs
  (`Failing SRAMs`_). Stuck-at, coupling and decoder faults of every SRAM run
  in ``make bist-fault`` with its own wrapping model, outside the sign-off
  command's mutants check.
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
* Register values that are overwritten before anything reads them: the reset
  value of the BIST controller's wait counter, and the relock count left by a
  loss of lock.
* The link-error term of units other than 4, and its mask bit by bit.
* Shifter offsets above 39, which the offset register never holds.
* In revision 02, a lock flag held over the capture window, which the design
  does not give (*Interface*, Lock flag in the link header).
