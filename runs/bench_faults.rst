Failing SRAMs in the bench
==========================

Release 1.0 tested a failing SRAM only at the top, in an extra bench of sixteen
runs, each holding one read-data bit of one SRAM at 0 for the first 384 BIST
reads. The partition's configuration had none, and at a release, which counts
the main bench alone, the top caught 25 of its 30 mutants.

What was tried
--------------

The first plan put the failing memory into the main bench of both levels: a
module bound to the kit's SRAM model (``lsm_tb_sram_defect``) and two more
``bist_fault`` runs in the plusargs of ``design.json`` and
``designs/lsm_quad.json``. The bench, coverage and mutants checks took it, but
the sign-off command's ``design`` check refused it::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/lsm_tb.sv:3162 bind RM_IHPSG13_1P_256x48_c2_bm_bist

The command's rule for the main bench is that it reaches the design at its
ports only (``signoff help function``, design), and the kit's SRAM model sits
inside the design, so a fault bound to it can't stand in the main bench. No
port can make the kit's model fail either. The bound module therefore moved to
``tb/lsm_sram_defect.sv``, which only the extra benches list, and the main
bench's plusargs are as in release 1.0.

Two faults of the first try also showed how the netlists differ from the RTL.
Sampling the model's inputs at its own clock edge read them after the netlist
had changed them in the same time step; they are now read at the falling edge
of ``clk_core`` before the edge that takes them. And in Verilator's random
start states a BIST select could rise from a random 0 before the power-on
reset, which ended a cell fault before the first run; rises now count only
after the power-on reset. With both mended, the ``cell1`` run flagged every
one of its eight SRAMs on the partition's final netlist in Verilator from
three random starts and from all ones, where it had flagged six.

The extra bench
---------------

Both configurations now carry the same extra bench of two runs, which between
them give every lane position of every partition a failing SRAM
(*Verification*, Failing SRAMs, at release 1.1 "Failing SRAMs in the extra bench"):

* ``+sram_defect=read0`` on links 0, 2, 5, 7, 8, 10, 13 and 15: read-data bit 5
  held at 0 for the first 384 BIST reads, a fault that ends during the run;
* ``+sram_defect=cell1`` on the other eight: bit 30 of word 77 stuck at 1,
  seen only by a read that writes nothing.

``make extra-bench`` runs them in the simulator on the RTL and on the
synthesized and final netlists of both levels, and ``make extra-bench-bad``
shows them failing without the bound module. The sixteen single-link runs of
the top are gone: the two runs reach every link.

Survivors before and after
--------------------------

The mutants checks of release 1.0 (sign-off and release runs of quad-15 and
top-20) against those of the work tree at commit ``b0b735f``
(``signoff run ... --only design,bench,coverage,mutants,gatesim``); the RTL and
the draws are the same. "Extra" marks a mutant that only the extra bench
catches, which a release does not count.

.. list-table:: Partition, main draw (30)
   :header-rows: 1

   * - Mutant
     - Release 1.0, sign-off run
     - Release 1.1 work tree, sign-off run
     - Main bench alone (release)
   * - 11: ``read_pending`` of lane 0 stuck at 1 (``lsm_lane``)
     - survives
     - survives
     - survives
   * - 17: the fail flags cleared throughout a run (``lsm_quad_bist``)
     - survives
     - caught (extra)
     - survives
   * - 23: the SRAM guard out of the functional enable (``lsm_sram``)
     - survives
     - survives
     - survives
   * - Caught
     - 27 of 30
     - 28 of 30
     - 27 of 30

.. list-table:: Partition, control draw (20)
   :header-rows: 1

   * - Mutant
     - Release 1.0, sign-off run
     - Release 1.1 work tree, sign-off run
     - Main bench alone (release)
   * - 92: the write pointer advanced in the stop and re-arm cycles
       (``lsm_capture``)
     - survives
     - survives
     - survives
   * - 93: the BIST write command inverted (``lsm_quad_bist``)
     - survives
     - caught (extra, ``cell1``)
     - survives
   * - Caught
     - 18 of 20
     - 19 of 20
     - 18 of 20

.. list-table:: Top, main draw (30) and control draw (20)
   :header-rows: 1

   * - Mutant
     - Release 1.0, sign-off run
     - Release 1.1 work tree, sign-off run
     - Main bench alone (release)
   * - 6: the spine's BIST enable without reset (``lsm_spine``)
     - survives
     - survives
     - survives
   * - 11: ``bist_mode`` stuck at 1 in the wrapper's ``bist_busy``
       (``lsm_sram``)
     - survives
     - survives
     - survives
   * - 12: the first stage of the request synchronizer without reset
       (``lsm_sync``)
     - survives
     - survives
     - survives
   * - 14: the fail flags' clear condition inverted (``lsm_quad_bist``)
     - caught (extra, sixteen runs)
     - caught (extra, two runs)
     - survives
   * - 19: the first stage of the AHB reset's synchronizer stuck at 1
       (``lsm_reset_sync``)
     - survives
     - survives
     - survives
   * - 97 (control): ``bist_busy`` stuck at 0 (``lsm_sram``)
     - survives
     - survives
     - survives
   * - 98 (control): the guard term stuck at 1 in the functional enable
       (``lsm_sram``)
     - survives
     - survives
     - survives
   * - Caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20

The extra bench is kept: at both levels it catches what the main bench can't,
and the sign-off runs count it. At a release the top stays one short of its
bar, 25 of 30 against 26. Every other survivor changes no port in the way the
specification lets you drive the block (*Verification*, Mutants); the draw, its
seed and the design are unchanged.

Coverage with the extra bench, in the same runs: partition 100% of lines and
98.75% of branches, top 99.8% and 97.88%. The main bench's ten runs take 5.1 s
of simulation at the partition and 4.1 s at the top (``rtl_simulation_s``).

``make signoff`` and ``make release`` in a clean checkout of commit ``5909309``
gave the same counts at both levels (``runs/release_1_1.rst``).

Release 1.2: failing SRAMs through the SRAM's model
---------------------------------------------------

The sign-off command simulates a macro with the model that its ``[[macro]]``
entry names, and with the kit's model only where none is named. Both
configurations now name ``tb/lsm_sram_model.sv``, which wraps the kit's model,
copied under new names by ``make sram-model``, and puts the ``read0``,
``cell0`` and ``cell1`` faults on its read data (*Verification*, Failing
SRAMs). The two runs of the extra bench became runs 11 and 12 of each level's
main bench, and the extra bench was removed, since it ran the same two runs
and caught nothing more. The command took the model and the runs::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  gatesim      24 of 24 items passed, 176 s        (top)
    PASS  gatesim      24 of 24 items passed, 166 s        (partition)
    PASS  mutants      2 of 2 items passed, 627 s          (top)
            all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)

The bound module of release 1.1 had read the model's inputs at the falling
edge of ``clk_core``, because it had once sampled them at the model's own edge
after a netlist had changed them. The new model follows the kit's read
register at the kit's own edge, under the same enables. A temporary copy of
the model (not committed) checked, after every read that the model counted as
a read of the fault word, that the kit's read data equalled that word in the
kit's array. It passed 320 checks in the simulator on both final netlists in
four states, and 1,280 in Verilator on each level's final netlist as the
command's ``gatesim`` builds it, from three random starts and from all ones,
with no miss. A few SRAMs counted one to three BIST reads more than the
5,120 of the two runs, which a random start gives before the reset acts; the
``read0`` fault ends 384 reads in, so this moves its end by at most three
reads.

.. list-table:: Survivors, main bench alone (counted at a release)
   :header-rows: 1

   * - Level and draw
     - Release 1.1 (``make release`` of ``5909309``)
     - Release 1.2 work tree (``374538c``, mutants checks)
   * - Partition, main (30)
     - 27 caught; 11, 17, 23 survive
     - 28 caught; 11, 23 survive
   * - Partition, control (20)
     - 18 caught; 92, 93 survive
     - 19 caught; 92 survives
   * - Top, main (30)
     - 25 caught; 6, 11, 12, 14, 19 survive
     - 26 caught; 6, 11, 12, 19 survive
   * - Top, control (20)
     - 18 caught; 97, 98 survive
     - 18 caught; 97, 98 survive

Mutants 17 and 14 are the fail flags cleared throughout a run
(``lsm_quad_bist``), caught by both runs, and 93 the BIST write command
inverted, caught by the ``cell1`` run. The draws, their seeds and the design
are unchanged.

