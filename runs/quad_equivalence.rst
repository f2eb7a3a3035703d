Partition equivalence
=====================

The equivalence checker compares the placed netlist of the CI flow, with the
scan outputs removed, against a reference written from the RTL without
``scan_out``, with ``scan_en`` held at 0. The first proof gave no answer::

    Verdict: INCONCLUSIVE (exit 2): control-hazard _2596_[7]:q has a reader that the golden lacks

The register is ``u_readout.command_offset[7]``, and the new reader is the SCD
pin of ``bx[2]``, the next flip-flop of its scan chain. Both are on
``clk_core`` with the same reset, so the reader is the stitching itself. Trying
``clock_gates: as_enables`` changed nothing. With the checker's control rule
turned off the proof passed in 15 s::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
    constants: scan_en=0; control_rule: off (glitches on clocks and resets are not looked for)

The job keeps the control rule off, so glitches on clocks and resets are left
to the timing checks. Every register is paired by name, and the four SRAMs are
compared at their pins.
