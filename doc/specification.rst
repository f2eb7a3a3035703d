Link spy-and-capture monitor
============================

The link spy-and-capture monitor sits inline on the board's 16 optical links
of the trigger link-processing chip. Every link delivers one 40-bit raw word
per core cycle from its deserializer. The monitor finds the K28.5 comma at any
of the 40 bit offsets, realigns the word, decodes its four 8b/10b symbols into
32 data bits and four K flags, and drives the result east to the trigger
algorithm block. The same decoded word, stamped with the 12-bit bunch-crossing
number, is written every cycle into a 256-word ring buffer of its link. On a
trigger, all 16 buffers freeze on the same crossing, and the frozen windows are
drained to DAQ over a 32-bit AXI4-Stream port.

The design is built in IHP SG13G2 at 137.5 MHz as four identical hardened
partitions (``lsm_quad``, four links each) under one top (``lsm_top``). What
you see at the ports and registers is specified in *Interface*. This page gives
the structure, the clocking, the modes and the budgets behind it. *Physical
design* derives the floorplan, the power grid and the partition budgets.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Level
     - Module
     - Work
   * - partition
     - ``lsm_lane`` (x4)
     - One link: input register, comma search and word shift, 8b/10b
       decode, output register, capture logic and its SRAM
   * - partition
     - ``lsm_comma_detect``
     - K28.5 of either disparity at all 40 positions, lock and relock rules
   * - partition
     - ``lsm_word_align``
     - Shift of the 80-bit window by the registered offset
   * - partition
     - ``lsm_dec8b10b``
     - Symbol validity, byte, K flag and disparity class
   * - partition
     - ``lsm_capture``
     - Write pointer, stamp, capture states, freeze point, stop pointer
   * - partition
     - ``lsm_sram``
     - Wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``, owns the BIST select
       and its guard cycles
   * - partition
     - ``lsm_quad_readout``
     - Reads the frozen window of one link at a time for the top
   * - partition
     - ``lsm_quad_bist``
     - Applies the BIST commands to the four SRAMs and compares locally
   * - top
     - ``lsm_bx_counter``
     - Bunch-crossing and orbit counters
   * - top
     - ``lsm_trig_match`` (x ``TRIG_UNITS``)
     - Pattern and mask match, prescale, fire or arm
   * - top
     - ``lsm_freeze_coord``
     - Trigger acceptance, the 32-stage trigger shift register for the
       per-link offsets, freeze and stop strobes
   * - top
     - ``lsm_drain_arb``
     - Event framing, reads and re-arms, packing into the stream
   * - top
     - ``lsm_ahb_regs``
     - AHB-Lite slave, bridge to the ``clk_core`` register bank
   * - top
     - ``lsm_mbist_ctrl``
     - March C- on all 16 SRAMs
   * - top
     - ``lsm_spine`` (x4)
     - One register on every ``sp_`` bus in each direction, placed at its
       partition's height

SRAMs, clock gates and synchronizers are used only through their wrappers
(``lsm_sram``, ``lsm_clock_gate``, ``lsm_sync`` and ``lsm_reset_sync``).

Link pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Work before it
   * - n
     - input register (two copies)
     - none: raw word straight from the port
   * - n+1
     - input register, previous word
     - the word carrying the end of symbol 3 arrives
   * - n+2
     - aligned word
     - shift of ``{current, previous}`` by the offset register; the comma
       search runs in parallel and updates the offset register
   * - n+3
     - decoded symbols
     - table lookup of the four symbols
   * - n+4
     - output register
     - running disparity chain through four symbols
   * - n+5
     - receiver's register
     - wire from the partition to the east edge of the top

The offset is the start of the aligned word inside the previous raw word.
Every offset therefore gives the same five cycles (finding R1). The shifter
never waits for the search, because it uses the offset register, so the word
whose window held a new comma is still aligned with the old offset. No register
can be added on this path in the partition or in the spine.

Every raw bit feeds twenty comma comparators and the shifter. The input
register is therefore duplicated, one copy for the search and one for the
shifter, so that no raw bit drives more than eight loads before a buffer.

Trigger path
------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Work before it
   * - 0
     - match register of the trigger unit
     - pattern and mask compare, prescale
   * - 1
     - coordinator register
     - OR of the unit requests, acceptance
   * - 2
     - spine register
     - tap of the trigger shift register for the link's offset
   * - 3
     - partition input register
     - wire along the spine
   * - 4
     - freeze point in ``lsm_capture``
     - the trigger word is written

The offset is added by the tap, so the freeze latency before the offset is
four cycles on all 16 links. The stop strobe runs through a second shift
register of the same length, ``post`` cycles behind the freeze strobe.

The acceptance rule closes two holes of a plain "all links capturing" test.
First, a link's status comes back to the top several cycles after its freeze,
so a second trigger could find every link still reporting ``capturing``. The
coordinator therefore holds an event-in-progress flag from acceptance to the
handshake of the event's trailer beat, and refuses every trigger meanwhile.
Second, a link re-armed during a drain, or just out of reset, holds words of
an older event, so it counts as filled only after ``pre`` new words (finding
R2).

Readout
-------

A full window from all links is 16 x 256 words of 48 bits, which is 6,144
beats of 32 bits. With four event header beats, 16 link headers and the
trailer, an event is 6,165 beats. The target of 6,200 cycles from the event's
first ``daq_tvalid`` to its trailer handshake leaves 35 cycles for link
changes, so the arbiter issues the reads of the next link before the current
one ends. Its return buffer covers the read round trip, which is eight cycles:
arbiter register, spine register, partition input register, SRAM address
register, SRAM read, read data register, partition output register and spine
register.

The trailer beat and the reset marker make the stream self-framing. Only those
two beats carry ``daq_tlast``, so DAQ never has to search the payload for a
header value (finding R7).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk_core``
     - 7.2727 ns
     - port, south edge below the spine
     - the partitions, the spine, the south strip except the AHB slave
   * - ``clk_ahb``
     - 20 ns
     - port, south edge at the west end
     - the AHB slave and its half of the bridge

The two clocks are asynchronous. The only crossings are the AHB bridge (toggle
request and acknowledge through two-stage synchronizers, address and data held
stable), the reset synchronizers, and the status that the AHB side reads
through the bridge. Each crossing is bounded by a maximum delay of 7.0 ns in
the constraints.

The top's tree runs a trunk north along the spine to the four partition clock
pins and to the spine and south-strip registers, balanced against the
insertion delay that the partition's timing view gives.

Gated clocks, each behind ``lsm_clock_gate`` with its test enable on
``scan_en``:

* each SRAM, open while its link captures or is read, during BIST and during
  the guard cycles;
* each link's capture logic, closed while the link is stopped and idle;
* each trigger unit, the drain arbiter and the BIST controller, closed while
  idle.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The core reset reaches the partitions through one spine
register and one partition register, so all 16 links leave reset in the same
cycle. Each reset is also brought into the other domain through a synchronizer
of its own, and either reset clears both halves of the AHB bridge. A request
toggle and its acknowledge can therefore never be left out of step, and a core
reset alone can never replay the last write (finding R5). *Interface*
gives what each reset does and its minimum length of 80 ns.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 0
     - ``clk_core`` 7.2727 ns, ``clk_ahb`` 20 ns
   * - ``shift``
     - ``scan_en`` 1, ``test_mode`` 1
     - both 40 ns
   * - ``mbist``
     - ``mbist_en`` 1, ``scan_en`` 0, ``test_mode`` 0
     - as in ``func``

Every flip-flop becomes a scan flip-flop with asynchronous reset
(``sg13g2_sdfrbpq_1``). Chains never mix clock domains, so no lockup latches
are needed, and no chain ends on a synchronizer's first stage. Each partition
has four chains of its own.

Memories
--------

Each link has one ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78 um, all
pins on one long edge, Metal1 to Metal4 blocked). ``A_DLY`` is tied high. The
read path binds, with about 5.4 ns from clock to ``A_DOUT`` at the slow corner,
so ``A_DOUT`` goes straight into a row of flip-flops. The inputs need up to
0.85 ns of hold at the slow corner, so hold is repaired at both corners.

The SRAM datasheet allows no access in the cycle before and the cycle after
``A_BIST_EN`` changes, and neither the Liberty nor the kit's model checks it.
``lsm_sram`` therefore holds ``A_MEN`` and ``A_BIST_MEN`` low for a clocked
guard cycle on each side of every change, and an assertion in it catches any
access in those cycles (finding R4).

Sizing
------

The requirements estimate about 72,000 placed cells in all, with 15,000 cells
per partition and 12,000 of the top's own, and plan eight trigger units. The
locked cell counts (30,000 and 24,000) are ceilings at twice the estimates.
The partition came in well under its estimate and the top over it, so the
planned sizes per level are corrected to the measured ones below, with the
total kept at the plan. Synthesized counts are the sign-off command's
``synth_cells``. ``TRIG_UNITS`` is 8, the plan's count (within 4 to
16). Placed cells count every standard cell of the final layout but fill,
decap and tie cells, and ``scripts/count_cells.py`` gives them.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed (runs quad-16, top-21)
   * - ``lsm_quad``, each
     - 12,300
     - 9,427
     - 12,285
   * - ``lsm_top``, own cells
     - 22,000
     - 15,072
     - 21,843
   * - Total, four partitions and the top
     - about 72,000
     - 52,780
     - 70,983

Power
-----

The power workload runs random 8b/10b payload with commas on all 16 links,
capture on every link, then a trigger and a full drain with ``daq_tready``
held high, during which each drained link re-arms and captures again. The
static drop limit is 2% per rail at 1.25 times this power, which is 1.6% at
the workload's power, shared as 0.8% in the partition and 0.8% at the top.

Verification
------------

The testbench of ``lsm_top`` is self-checking against a reference model of
*Interface*, and tests every partition where it stands. *Verification* lists
its runs.

RTL freeze
----------

The RTL was frozen at commit ``1e35479``, after the first full pass of both
levels to routed GDS. From there on, an RTL change needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``. Three
changes followed, recorded in the run record *Closure*:

* ``TRIG_UNITS`` went from 5 to 8, the planned count, since five units left
  the whole block at 68,744 placed cells against about 72,000.
* The 8b/10b decoder looks its table up one output bit at a time. The
  14-bit lookup elaborated into a shifter across the whole table, which the
  sign-off command's RTL reader could not hold in memory. The two forms are
  proved equal over all 1,024 symbols.
* The SRAM wrapper's guard check is an immediate assertion, which every RTL
  reader takes.

The measured outlines are:

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Utilization
   * - ``lsm_quad``
     - 1,233.12 x 551.88
     - 1,242.72 x 559.44
     - 52.0% of the core less the SRAMs, routed (run quad-15)
   * - ``lsm_top``
     - four partitions, spine and south strip
     - 1,512.96 x 2,793.42
     - partitions in 22.68 um channels (run top-17)

The partition is shorter than the planned 750 um because its synthesis came
to about 9,400 cells against the estimate of 15,000, and the corridor is
sized from the measured routed area (see *Physical design*).

Revision 02
-----------

Release 1.2 is revision 01 and stays frozen: its RTL, bench, constraints,
flow scripts and design descriptions are locked, and make rebuilds its
databases from them. Revision 02 adds each link's lock flag to bit 7 of its
header beat, so that DAQ can mark the windows of links that are down without
polling ``LOCKED`` for every event, and raises ``ID`` to ``32'h4C53_4D02``
(*Interface*, Lock flag in the link header). Every latency, the drain length
of 6,165 beats and the packet format otherwise stay as they are.

The change is a patch of the RTL and the bench in ``eco/eco1/``, and a
metal-only ECO of ``lsm_top`` made with the top's spare cells
(*Physical design*, Revision 02). The partitions are not touched. The patched
RTL, synthesized with the release's script and settings, is the reference
netlist that the ECO's layout is proved equal to. Revision 02 has its own
sign-off configuration, ``signoff/lsm_top_eco1.toml``, with the same limits
as ``lsm_top``, a table of what the ECO must keep, and its own targets: no
cell added, removed, moved or resized.


Revision 03
-----------

Revision 03 mends two faults of revision 02's RTL, which every product of
revision 02 carries.

* A link re-armed at edge r registered ``filled`` at r from the count that the
  re-arm clears at the same edge, so for one cycle it reported capturing and
  filled with no word written. With a request in every cycle and a window of
  2 words, the coordinator accepted a trigger after one word on the last
  re-armed link. ``lsm_capture`` now registers ``filled`` at a re-arm from
  ``pre`` = 0, which is the cleared count's result.
* Either reset cleared both halves of the AHB bridge at once, and the output
  of each reset synchronizer drove logic of the other domain. An AHB reset
  could tear a register write in the bank, and a core reset could end a
  waiting transfer with OKAY and stale data or with a one-cycle ERROR. Each
  reset now clears only its own half. The other half sees it through a
  two-stage synchronizer (``core_up`` in the AHB domain, ``ahb_up`` in the
  core domain) and withdraws its request or acknowledge at its clock edge.
  The request and the acknowledge take one stage more than those flags, so a
  reset is always seen before a toggle that it caused. The held request is
  cleared by the core reset and the response by the AHB reset, so that no
  reset changes a value that the other half may be copying.

The change is a patch of the RTL and the bench in ``eco/eco2/``, applied over
revision 02's. *Interface* (Revision 03) gives what changes at the ports,
which is a few cycles of the reset windows, one wait state and the ``ID``
(``32'h4C53_4D03``). Revision 03 is laid out again from synthesis in both
speed grades (``lsm_quad_r03`` and ``lsm_top_r03`` at 137.5 MHz,
``lsm_quad_s150_r03`` and ``lsm_top_s150_r03`` at S150), on the released
outlines, pins and settings, and each level's sign-off run holds it to its
released twin's ports, pin shapes, pin order and outline. Derivative D512 is
built on revision 03. The released layouts of revision 02 stay as released.

Speed grades
------------

The block comes in two speed grades of revision 02. The 137.5 MHz grade is
release 1.3's (``lsm_quad``, ``lsm_top_eco1``). Speed grade S150 serves the
trigger system's 6.0 Gb/s link option with the same 40-bit words at 150 MHz
(``lsm_quad_s150``, ``lsm_top_s150``); it is the same RTL and bench, laid out
again from synthesis at both levels (*Physical design*, Speed grade S150).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 137.5 MHz
     - S150
   * - ``clk_core`` period
     - 7.2727 ns
     - 6.6667 ns
   * - ``clk_core`` uncertainty, setup and hold
     - 220 ps, 50 ps
     - 220 ps, 50 ps
   * - ``clk_ahb``; scan shift
     - 20 ns; 40 ns
     - 20 ns; 40 ns
   * - Longest bound on a crossing
     - 7.0 ns
     - 6.5 ns
   * - Input budget, raw links; timing word
     - 3.3 ns; 4.0 ns
     - 3.3 ns; 4.0 ns
   * - Output budget, decoded links
     - 3.6 ns
     - 3.6 ns
   * - Readout, both ways; AHB, both ways
     - 2.9 ns; 10 ns
     - 2.9 ns; 10 ns
   * - Other functional and BIST pins, both ways
     - 3.6 ns
     - 3.6 ns
   * - Link latency, 5 cycles
     - 36.4 ns
     - 33.3 ns
   * - Match-to-freeze latency, 4 cycles
     - 29.1 ns
     - 26.7 ns
   * - Full drain of 16 windows, 6,165 cycles
     - 44.8 us
     - 41.1 us

The budgets stay in ns, because the neighbours' delays do not shrink with the
monitor's period, so every port path of S150 has 0.61 ns less. The same in
both grades: the function, ports and register map, ``ID`` ``32'h4C53_4D02``,
the latencies in cycles, the partition's outline at 52% utilization, the
channels, pin edges and order, the layer plan and power taps, the IR limit of
0.8% per rail and level at the level's power window (S150 measures it at its
own period), antennas, fill, decap, spares, scan, clock gating and BIST.


Derivative D512
---------------

Derivative D512 serves experiments whose trigger latency needs capture
windows of up to 512 crossings. It is revision 03 at 137.5 MHz with a 512-word
ring buffer on every link, built on the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist``
(784.48 x 191.34 um), since the kit has no 512 x 48 SRAM. Its cells are
``lsm_quad_d512`` and ``lsm_top_d512``, so that no library holds two different
cells of one name; the instances stay ``u_quad0`` to ``u_quad3``. Both levels
are laid out again from synthesis (*Physical design*, Derivative D512).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision 03
     - D512
   * - Buffer of each link
     - 256 x 48 in ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 512 words of 48 bits in ``RM_IHPSG13_1P_512x64_c2_bm_bist``; bits 63
       to 48 masked off (``A_BM`` low) in every functional write, never read
       by the function
   * - ``WINDOW``
     - 9-bit ``pre`` and ``post``, ``pre + post`` from 1 to 256
     - 10-bit ``pre`` and ``post``, ``pre + post`` from 1 to 512
   * - Pre-trigger fill count in ``lsm_capture``, ``sp_pre``
     - 9 bits, counts to 256
     - 10 bits, counts to 512
   * - Read and BIST addresses on the spine
     - 8 bits
     - 9 bits
   * - Event header beat 3; link header F and S
     - 9-bit ``pre`` and ``post``; 8-bit F and S
     - 10-bit ``pre`` and ``post``; 9-bit F and S in the same beat
   * - ``ID``; depth
     - ``32'h4C53_4D03``; none
     - ``32'h4C53_4D83``; ``DEPTH`` reads 512
   * - Full drain of 16 windows
     - 6,165 beats, at most 6,200 cycles
     - 4 + 16 x (1 + 768) + 1 = 12,309 beats, at most 12,350 cycles
   * - Memory BIST
     - March C- over 256 x 48
     - March C- over 512 x 64, every bit, both backgrounds
   * - Partition scan and test budgets
     - 5.6 ns
     - 6.1 ns (*Physical design*, Derivative D512)

``A_DOUT`` drives nothing but the SRAM's capture flip-flops (``read_data``) in
every mode, and BIST compares that register a cycle later, so that the
512x64's longer access time can be met by clock skew on that one path. There
is no S150 grade of D512: the 512x64's clock to ``A_DOUT`` of 6.31 to 6.73 ns
at the slow corner leaves no room at 6.6667 ns. Everything else is revision
02's: the top's ports and pins, the five-cycle link latency and four-cycle
freeze latency, offsets of 0 to 31, eight trigger units, the clocks, modes and
port budgets, the crossing bound of 7.0 ns, 52% utilization in the partition,
channels of at most 40 um, the layer plan and taps, the IR limit, antennas,
fill, decap, spares, TM2.bR, DRC and LVS, scan, clock gating and BIST on the
final netlist.
