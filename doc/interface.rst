Interface
=========

This page gives everything that you can see at the ports and registers of
``lsm_top`` and of its partition ``lsm_quad``. It is written so that a
testbench can be built from it alone. Bit 0 is the least significant bit of
every bus. A cycle is one period of ``clk_core`` unless another clock is named,
and "edge e" is a rising edge of ``clk_core``.

Speed grades
------------

Everything on this page holds for both speed grades of revision 02, and every
latency is given in cycles of ``clk_core``. Only the period differs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 137.5 MHz
     - S150
   * - ``clk_core``
     - 7.2727 ns
     - 6.6667 ns (150 MHz)
   * - Link latency (5 cycles)
     - 36.4 ns
     - 33.3 ns
   * - Match-to-freeze latency (4 cycles)
     - 29.1 ns
     - 26.7 ns
   * - Port budgets
     - the specification's, in ns
     - the same figures in ns

``clk_ahb`` stays at 50 MHz and scan shift at 25 MHz in both grades. The
budgets at each port and the crossing bounds are in *Specification* (Speed
grades).

Revision 03
-----------

Revision 03 mends the fill flag at a re-arm and the way each reset reaches the
other domain's half of the AHB bridge. It comes in both speed grades, and
derivative D512 is built on it. The rest of this page describes revision 02,
the released products, and everything on it holds for revision 03 except what
this table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Revision 02
     - Revision 03
   * - ``FILLED`` in the cycle after a re-arm
     - can read 1, from the count before the re-arm, so a trigger can be
       accepted with fewer than ``pre`` words written on that link (a fault)
     - 0 unless ``pre`` is 0, as the count that the re-arm cleared gives
   * - Bridge against a reset
     - either reset clears both halves of the bridge at once
     - each reset clears its own half, and the other half sees it through a
       two-stage synchronizer
   * - Wait states of a register write
     - 5
     - 6
   * - First address phase taken after ``rst_core_n`` rises
     - the one that ends at the third rising edge of ``clk_ahb``; those
       that end earlier get ERROR
     - the one that ends at the fifth; those that end earlier get ERROR
   * - First address phase taken after ``rst_ahb_n`` rises
     - the one that ends at the third rising edge of ``clk_ahb``
     - the one that ends at the fifth; those that end at the third and
       fourth get ERROR
   * - Transfer in its data phase when ``rst_core_n`` falls
     - completes if its OKAY is already on ``ahb_hreadyout``, else ERROR
     - completes with OKAY if ``rst_core_n`` falls in the last three cycles
       of the data phase; either outcome is possible if it falls in the
       fourth-to-last; an earlier fall gives the two-cycle ERROR
   * - ``ID`` (0x000)
     - ``32'h4C53_4D02``
     - ``32'h4C53_4D03``; D512 ``32'h4C53_4D83``

The AHB half sees a fall of ``rst_core_n`` at the second or third rising edge
of ``clk_ahb`` after it, and a transfer whose acknowledge came back before then
completes. Whether its write reached the register before the reset is free,
and the reset clears it anyway. A write against the AHB reset is performed in
full or not at all in every bit.

Derivative D512
---------------

D512 is revision 03 at 137.5 MHz with a 512-word buffer on every link, for
capture windows of up to 512 crossings. Its cells are ``lsm_top_d512`` and
``lsm_quad_d512``, with the same ports, pins and instances (``u_quad0`` to
``u_quad3``). Everything on this page holds for D512 except what this table
gives.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Revision 03
     - D512
   * - Buffer of each link
     - 256 words of 48 bits
     - 512 words of 48 bits
   * - ``WINDOW`` (0x008)
     - [8:0] ``pre`` (128), [24:16] ``post`` (128); ``pre + post`` from 1
       to 256
     - [9:0] ``pre`` (128), [25:16] ``post`` (128); ``pre + post`` from 1
       to 512. Any other write gets ERROR and changes nothing
   * - ``FILLED`` (0x018)
     - set while the words written since reset or re-arm number at least
       the ``pre`` now in ``WINDOW``, up to 256
     - the same, up to 512
   * - ``ID`` (0x000)
     - ``32'h4C53_4D03``
     - ``32'h4C53_4D83``
   * - ``DEPTH`` (0x044)
     - unmapped, ERROR
     - RO, reads 512, the largest ``pre + post``
   * - Event beat 3
     - ``{7'h0, post[8:0], 7'h0, pre[8:0]}``
     - ``{6'h0, post[9:0], 6'h0, pre[9:0]}``
   * - Link header
     - ``{4'hA, link[3:0], F[7:0], S[7:0], locked, 2'h0, offset[4:0]}``
     - ``{4'hA, link[3:0], F[7:0], S[7:0], locked, F[8], S[8],
       offset[4:0]}``
   * - Event length with ``pre + post`` of 512
     - (256: 6,165 beats, at most 6,200 cycles)
     - 4 + 16 x (1 + 768) + 1 = 12,309 beats, at most 12,350 cycles from
       the first ``daq_tvalid`` to the trailer's handshake
   * - Memory BIST
     - March C- over 256 x 48
     - March C- over 512 x 64, every bit of the macro, both backgrounds
   * - Spine buses ``sp_pre``; ``sp_rd_offset``, ``sp_bist_addr``
     - 9; 8, 8 bits
     - 10; 9, 9 bits
   * - Header read return on ``sp_rd_data``
     - ``{30'h0, state[1:0], S[7:0], F[7:0]}``
     - ``{28'h0, state[1:0], S[8:0], F[8:0]}``

F and S keep their bit positions in the link header, and their ninth bits take
header bits 6 and 5, which revisions 02 and 03 send as 0. A read of ``DEPTH`` that
gets ERROR comes from a 256-word product. A window of 512 words starts at
S - 512, which is S itself, so the window then holds the whole buffer in
address order from S. With a ``pre`` of 257 to 512, ``FILLED`` is set only
after that many words, and a trigger before then is refused, as in revision 03.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 137.5 MHz (7.2727 ns), or 150 MHz (6.6667 ns) in speed
       grade S150.
   * - ``clk_ahb``
     - in
     - 1
     - AHB fabric clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously.
   * - ``rst_ahb_n``
     - in
     - 1
     - AHB reset, active low, asserted asynchronously.
   * - ``rx_data``
     - in
     - 640
     - Raw 40-bit words, one per cycle. Link n uses bits 40n+39 to 40n.
       Bit 40n is the first bit received on the line.
   * - ``dec_data``
     - out
     - 512
     - Decoded data. Link n uses bits 32n+31 to 32n, symbol s in bits
       32n+8s+7 to 32n+8s.
   * - ``dec_k``
     - out
     - 64
     - K flag of each symbol. Link n uses bits 4n+3 to 4n.
   * - ``dec_valid``
     - out
     - 16
     - The link is locked and the word on ``dec_data`` and ``dec_k`` is
       aligned.
   * - ``dec_err``
     - out
     - 16
     - The word holds a code violation or a disparity error.
   * - ``tmg_bx_strobe``
     - in
     - 1
     - Advances the bunch-crossing counter by one.
   * - ``tmg_bc0``
     - in
     - 1
     - Bunch 0. Clears the bunch-crossing counter and advances the orbit
       counter.
   * - ``tmg_orbit_reset``
     - in
     - 1
     - Clears the orbit counter.
   * - ``tmg_trigger``
     - in
     - 1
     - External trigger, one of the match terms of the trigger units.
   * - ``daq_tdata``
     - out
     - 32
     - AXI4-Stream data to DAQ.
   * - ``daq_tvalid``
     - out
     - 1
     - AXI4-Stream valid.
   * - ``daq_tready``
     - in
     - 1
     - AXI4-Stream ready.
   * - ``daq_tlast``
     - out
     - 1
     - Last beat of a packet.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs, on ``clk_ahb``.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs, on ``clk_ahb``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also opens every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Scan test mode. Hold it low in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - Scan chains. Bits 4q to 4q+3 belong to ``u_quadq``, bits 16 to 18 to
       the top's ``clk_core`` registers and bit 19 to its ``clk_ahb``
       registers. The RTL ties ``scan_out`` low, and the chains are stitched
       in the layout.
   * - ``mbist_en``
     - in
     - 1
     - A rising level starts a memory BIST run (see `Memory BIST`_).
   * - ``mbist_done``
     - out
     - 1
     - The BIST run has ended.
   * - ``mbist_fail``
     - out
     - 1
     - At least one SRAM failed. Valid while ``mbist_done`` is high.

Every input except the clocks, the resets and ``clk_ahb``'s AHB inputs is
sampled on ``clk_core``. The AHB ports are sampled and driven on ``clk_ahb``.

Decoded links
-------------

Bit order and alignment
~~~~~~~~~~~~~~~~~~~~~~~

A 10-bit symbol is written with its first received bit (``a`` of the 8b/10b
code) in bit 0 and its last (``j``) in bit 9. The K28.5 comma is ``0x17C`` in
its RD- form and ``0x283`` in its RD+ form.

Each link keeps its previous raw word beside the current one. The 80-bit
search window is ``{current, previous}``, so the previous word holds window
bits 39 to 0. The link offset p (0 to 39) is the position in the window where
symbol 0 starts, and the aligned word is window bits p+39 to p. The aligned
word therefore always starts in the previous raw word.

A comma at position p is a K28.5 (either form) in window bits p+9 to p, for p
from 0 to 39. The transmitter sends K28.5 in symbol 0 only.

Lock
~~~~

Each link has a lock flag and an offset register. Both are cleared by the
core reset. The search result of one window is used for the next window, so
the word whose window held the comma is still aligned with the old offset.
The first window after the core reset ends is not searched, because its
previous word was not received.

1. While unlocked, the first window with a comma sets the offset to the
   lowest position that holds one, and the link locks.
2. While locked, a window with a comma at the locked offset confirms it, and
   clears the relock count.
3. While locked, a window with commas but none at the locked offset counts
   towards a relock at its lowest comma position q. The count restarts at 1
   whenever q differs from the previous candidate. When three such windows in
   a row (windows without any comma are not counted and do not break the
   row) name the same q, the offset becomes q.
4. A locked link that delivers four words in a row with ``dec_err`` set drops
   lock. The drop takes the place of rules 2 and 3 in the second window after
   the one that held the fourth word, so the two windows after it are still
   aligned and delivered as locked. The link locks again at the next comma
   from the third window on, as in rule 1.

A window in which a single bit error has turned a data symbol into K28.5, or
in which K28.5 was sent in symbols 1 to 3, counts under rule 3 if it has no
comma at the locked offset. One such window, or fewer than three in a row,
therefore never moves a locked link. The testbench may check
the moment of a lock change to within two words, and must check every word
delivered with ``dec_valid`` high.

Decoding
~~~~~~~~

A symbol is valid when it appears in the 8b/10b code table, that is, as the
RD- or RD+ encoding of one of the 256 data codes or of the twelve control
codes (K28.0 to K28.7, K23.7, K27.7, K29.7, K30.7). For a valid symbol,
``dec_data`` holds its byte and ``dec_k`` its K flag. For a symbol that is not
valid, ``dec_err`` is set and its byte and K flag are not specified.

Running disparity is tracked through the four symbols of each word and from
word to word. After a symbol with more ones than zeros it is RD+, after one
with fewer it is RD-, and after a balanced symbol it is unchanged. A valid
symbol whose encoding is not the one for the current running disparity sets
``dec_err``. After reset, whenever a link locks, and after every offset change,
the running disparity is unknown. While it is unknown no disparity error is
flagged, and the first unbalanced symbol sets it.

``dec_valid`` is high for every word aligned while the link is locked, and low
during core reset. ``dec_data``, ``dec_k`` and ``dec_err`` are not specified
while ``dec_valid`` is low.

Link latency
~~~~~~~~~~~~

If the raw word that carries the first bit of symbol 0 is sampled at edge n,
the decoded word is driven on ``dec_*`` from edge n+4 and is sampled by the
receiver at edge n+5. The link latency is therefore 5 cycles, on every link and
at every offset.

Capture
-------

Every link writes its decoded word into a 256-word ring buffer once per cycle
while it captures. A buffer word is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``dec_data`` of the link
   * - 35:32
     - ``dec_k`` of the link
   * - 47:36
     - bunch-crossing stamp

The word written at edge e is the one driven on ``dec_*`` from edge e-1. Its
stamp is the value that the bunch-crossing counter held after edge e-3.

Each link has three capture states, reported in the ``CAPSTATE`` register:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Writes
     - Entered by
   * - 0
     - capturing
     - yes
     - core reset, re-arm
   * - 1
     - post-trigger
     - yes
     - freeze strobe
   * - 2
     - stopped
     - no
     - stop strobe, or freeze and stop strobes in the same cycle

The core reset sets the write pointer to 0, and each link writes address 0 at
the first edge after it leaves reset. From there the pointer counts up by one
for each word written, and only the core reset sets it back. The freeze point
F is the address written in the cycle of the freeze strobe, and the word there
is the trigger word. The stop pointer S is the address that would have been
written in the cycle of the stop strobe, which is not written. When both
strobes come in the same cycle, F equals S and the link goes straight from
capturing to stopped.

A link is "filled" while the words that it has written since the last core
reset or re-arm number at least the ``pre`` now in ``WINDOW``. Raising ``pre``
therefore clears ``FILLED``, and triggers are refused, until that many words
have been written. A re-arm restarts the count.

Bunch-crossing and orbit counters
---------------------------------

The timing word ``tmg_*`` is registered at the input. When it was sampled at
edge i, the counters change at edge i+1:

* ``tmg_bc0`` sets the bunch-crossing counter to 0 and adds one to the orbit
  counter.
* Otherwise ``tmg_bx_strobe`` adds one to the bunch-crossing counter, which
  wraps from 4095 to 0.
* ``tmg_orbit_reset`` sets the orbit counter to 0, and wins over ``tmg_bc0``.

Both counters are 0 after the core reset.

Trigger units
-------------

``lsm_top`` has ``TRIG_UNITS`` trigger units (8 in this release). Each unit
compares, in every cycle, the values after edge t of the registered timing
word, the bunch-crossing counter, the orbit counter and the link error flags
with its own settings. When every enabled term holds, its match register is
set at edge t+1. The terms are:

* bunch crossing: ``(bx & BX_MASK) == (BX_VALUE & BX_MASK)``;
* orbit: ``(orbit & ORBIT_MASK) == (ORBIT_VALUE & ORBIT_MASK)``;
* timing word: ``(tmg & TMG_MASK) == (TMG_VALUE & TMG_MASK)``, where ``tmg``
  is ``{tmg_trigger, tmg_orbit_reset, tmg_bc0, tmg_bx_strobe}``;
* link error, if ``USE_LINK_ERR`` is set: a link named in ``LINK_MASK``
  reported ``dec_err`` with ``dec_valid``. The flag of a word driven on
  ``dec_*`` from edge e is compared with the values after edge e+1, so the match
  register is set at edge e+2;
* software, if ``USE_SW`` is set: a write to ``SWTRIG`` with the unit's bit
  set, seen in the cycle after the core side performs the write.

A unit whose masks are all zero and which uses neither the link nor the
software term matches in every cycle while it is enabled.

The prescaler passes every (``PRESCALE``\ +1)-th match. A passed match of a
unit with ``ACTION`` 0 is a trigger request. A passed match of a unit with
``ACTION`` 1 arms the coordinator. Match-to-freeze latency is counted from the
match register of the unit.

Freeze coordinator
------------------

A trigger request is accepted in the cycle after the match register is set
when all of these hold:

* ``CTRL.TRIG_EN`` is set;
* ``CTRL.ARM_REQ`` is clear, or an arming unit has passed a match since the
  last accepted trigger or since ``ARM_REQ`` was set. Only a write that takes
  ``ARM_REQ`` from 0 to 1 clears the arming. A pass arms requests from the
  next cycle on, so it does not arm a request of its own cycle, and a pass in
  the cycle of an accepted trigger arms the next trigger;
* no event is in progress, that is, no accepted trigger is waiting for its
  drain to end;
* no memory BIST run is requested or running;
* all 16 links report ``capturing`` and ``filled``.

Every other request while ``CTRL.TRIG_EN`` is set is refused and counted in
``REFUSED``. Several requests in one cycle count as one. An event is in
progress from the accepting cycle until the handshake of the event's trailer
beat, so a second trigger is always refused while the links still report their
state from before the first.

On acceptance the coordinator takes a copy of ``pre``, ``post`` and the 16
offsets, which the event then uses whatever later writes do. Link l receives
its freeze strobe ``offset[l]`` cycles after the acceptance path and its stop
strobe ``post`` cycles after its freeze strobe. The trigger word of link l is
the one written at edge m+4+``offset[l]``, where m is the edge at which the
match register was set, so the match-to-freeze latency is 4 cycles on every
link before the offset.

The window of link l is the ``pre`` words before its trigger word and the
``post`` words from its trigger word on, ``pre + post`` words in all, from
address S - (``pre`` + ``post``) to S - 1.

Readout stream
--------------

Once all 16 links of an accepted event report ``stopped``, the event is sent
on the AXI4-Stream port as one packet. Links are sent in order 0 to 15, and
each is re-armed as soon as its last word has been read from its buffer. Only
the trailer beat carries ``daq_tlast``. ``daq_tdata`` and ``daq_tlast`` hold
while ``daq_tvalid`` is high and ``daq_tready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Beat
     - Content
   * - event 0
     - ``{8'hEB, event_number[23:0]}``; the event number counts accepted
       events from 0 after reset
   * - event 1
     - orbit counter at the match
   * - event 2
     - ``{units[15:0], 4'h0, bx[11:0]}``: units whose request was accepted in
       bits 31 to 16, the bunch-crossing counter at the match in bits 11 to 0
   * - event 3
     - ``{7'h0, post[8:0], 7'h0, pre[8:0]}``
   * - link header
     - ``{4'hA, link[3:0], F[7:0], S[7:0], locked, 2'h0, offset[4:0]}``, one
       per link; ``locked`` is bit 7 (revision 02, see below)
   * - link words
     - the window's ``pre + post`` words in address order, two 48-bit words
       a and b in three beats: ``a[31:0]``, ``{b[15:0], a[47:32]}``,
       ``b[47:16]``. An odd last word a takes two beats: ``a[31:0]``,
       ``{16'h0, a[47:32]}``
   * - trailer
     - ``{8'hEE, event_number[23:0]}``, with ``daq_tlast``

The "counter at the match" is the value after the edge t at which the unit's
condition held. With ``pre + post`` of 256 an event is 4 + 16 x (1 + 384) + 1
= 6,165 beats. From the first ``daq_tvalid`` of the event to the handshake of
its trailer beat, with ``daq_tready`` held high, an event takes at most 6,200
cycles.

Lock flag in the link header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From revision 02 on, bit 7 of each link header (``locked``) is the link's lock
flag, the bit that ``LOCKED`` gives for that link, taken in the cycle in which
the header beat enters the drain arbiter's output stage. That is the edge at
which ``daq_tdata`` or the skid entry behind it takes the beat. Revision 01
(release 1.2 and earlier) sends 0 in that bit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Revision 01
     - Revision 02
   * - Link header
     - ``{4'hA, link[3:0], F[7:0], S[7:0], 3'h0, offset[4:0]}``
     - ``{4'hA, link[3:0], F[7:0], S[7:0], locked, 2'h0, offset[4:0]}``
   * - ``ID`` (0x000)
     - ``32'h4C53_4D01``
     - ``32'h4C53_4D02``

Seen from the raw link, a header that enters the output stage at edge h
carries the lock state that the link has after the comma window sampled at
edge h-3 (*Lock*). A lock gained in a window shows three edges later, but a
loss of lock shows five edges later, since the fourth errored word must first
pass the decoder. A lock change decided in the windows sampled at edges h-4
and h-3 may therefore give either value, and a change in any earlier window
gives the new state. Under back-pressure a header can wait in the skid entry,
and the edge h is the one at which it entered, not the one at which DAQ takes
it.

The flag is the lock state at the header, not a flag over the capture window.
A link that loses lock and regains it inside its window reads 1, and a link
that was locked through its window and loses lock after the window closed,
before its header is sent, reads 0. Link 15's header is beat 5,779 of a full
event, so that interval can be long. A flag that holds over the window needs
a sticky register for each link on the clock tree, about 50 cells in all,
which a metal-only change cannot add within the top's spare cells. Read
``LOCKED`` or the link's ``dec_err`` history where you need the lock state
over the window.

After every core reset, the first beat on the port is the reset marker
``32'hA5A5_0001`` with ``daq_tlast``, sent alone. A packet cut by a core reset
is therefore always closed by a ``daq_tlast`` beat. DAQ keeps a packet whose
last beat is a trailer and drops one whose last beat is the reset marker.
``daq_tvalid`` is low while the core domain is in reset.

Memory BIST
-----------

A BIST run starts at a rising level of ``mbist_en`` (sampled on ``clk_core``,
also the first cycle after reset when ``mbist_en`` is already high) or at a
write of 1 to ``CTRL.BIST_START``. A start request while a run is in progress
is ignored, and a run goes on to its end if ``mbist_en`` falls. The run:

1. refuses new triggers as `Where requests meet`_ gives, and waits until any
   accepted event has been drained completely;
2. stops every link (freeze and stop strobes in the same cycle), so that no
   capture write meets the BIST;
3. runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
   on all 16 SRAMs in parallel, first with a solid background and then with a
   checkerboard (bit i of address a is ``value ^ i[0] ^ a[0]``);
4. re-arms every link without sending an event, sets ``mbist_done`` and
   ``STATUS.BIST_DONE``, and sets ``mbist_fail`` and ``STATUS.BIST_FAIL`` if
   any read differed.

``mbist_done`` and ``mbist_fail`` stay until the next run starts. ``BIST_FAIL``
gives one sticky flag for each SRAM (bit n for link n). The SRAM's BIST select
changes only after a guard cycle with no access on each side.

Register map
------------

The register bank is in the ``clk_core`` domain. Every access is a word
(``ahb_hsize`` 2) at a word address. Any other size, an address with bit 1 or
bit 0 set, an unmapped address, a write that a register refuses, and every
access while the core domain is in reset gets the two-cycle ERROR response.
Writes to read-only registers are ignored with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - ``32'h4C53_4D02`` (revision 02); ``32'h4C53_4D03`` in revision 03, ``32'h4C53_4D01`` in revision 01
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``TRIG_EN`` (0), [1] ``ARM_REQ`` (0), [2] ``BIST_START``: write 1
       to start a BIST run, reads 0
   * - 0x008
     - ``WINDOW``
     - RW
     - [8:0] ``pre`` (128), [24:16] ``post`` (128). A write with
       ``pre + post`` of 0 or over 256 gets ERROR and changes nothing
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] event in progress, [1] armed, [2] BIST requested or running,
       [3] ``BIST_DONE``, [4] ``BIST_FAIL``, [5] stream sending. Armed is
       set when an arming unit has passed a match since the last accepted
       trigger or since ``ARM_REQ`` was set, and reads so whatever
       ``ARM_REQ`` holds. Stream sending is set from the start of an event's
       drain to its trailer's handshake, and the reset marker alone does not
       set it
   * - 0x010
     - ``LOCKED``
     - RO
     - [15:0] lock flag of each link
   * - 0x014
     - ``CAPSTATE``
     - RO
     - capture state of link n in bits 2n+1 to 2n
   * - 0x018
     - ``FILLED``
     - RO
     - [15:0] filled flag of each link, set while the words written since
       the last core reset or re-arm number at least the ``pre`` now in
       ``WINDOW``
   * - 0x01C
     - ``SWTRIG``
     - WO
     - [15:0] software trigger to each unit; reads 0
   * - 0x020 to 0x02C
     - ``OFFSET0`` to ``OFFSET3``
     - RW
     - offset of link 4k+j in bits 8j+4 to 8j of ``OFFSETk`` (0)
   * - 0x030
     - ``REFUSED``
     - RO
     - [31:0] refused trigger requests, wrapping; any write clears it
   * - 0x034
     - ``ACCEPTED``
     - RO
     - [31:0] accepted triggers, wrapping; any write clears it
   * - 0x038
     - ``BX``
     - RO
     - [11:0] bunch-crossing counter
   * - 0x03C
     - ``ORBIT``
     - RO
     - [31:0] orbit counter, wrapping
   * - 0x040
     - ``BIST_FAIL``
     - RO
     - [15:0] sticky fail flag of each SRAM
   * - 0x100 + 0x20u
     - ``TCTRLu``
     - RW
     - [0] ``ENABLE`` (0), [1] ``ACTION`` (0 fire, 1 arm), [2] ``USE_SW``,
       [3] ``USE_LINK_ERR``
   * - 0x104 + 0x20u
     - ``TBXu``
     - RW
     - [11:0] ``BX_VALUE``, [27:16] ``BX_MASK`` (0)
   * - 0x108 + 0x20u
     - ``TORBVu``
     - RW
     - ``ORBIT_VALUE`` (0)
   * - 0x10C + 0x20u
     - ``TORBMu``
     - RW
     - ``ORBIT_MASK`` (0)
   * - 0x110 + 0x20u
     - ``TTMGu``
     - RW
     - [3:0] ``TMG_VALUE``, [11:8] ``TMG_MASK`` (0)
   * - 0x114 + 0x20u
     - ``TLINKu``
     - RW
     - [15:0] ``LINK_MASK`` (0)
   * - 0x118 + 0x20u
     - ``TPRESu``
     - RW
     - [15:0] ``PRESCALE`` (0)
   * - 0x11C + 0x20u
     - ``TCOUNTu``
     - RO
     - [15:0] passed matches of the unit, wrapping; any write clears it

Unit registers exist for u from 0 to ``TRIG_UNITS`` - 1, and the addresses of
the other units are unmapped. A write to ``PRESCALE`` also restarts the unit's
prescale count, and every other write, ``TCTRL`` included, keeps the count.
Register fields that are not listed read 0.

AHB transfers
~~~~~~~~~~~~~

The slave takes one transfer at a time. It holds ``ahb_hreadyout`` low in the
data phase until the core side has performed the access and its acknowledge
has come back through the crossing. The number of wait states is not
specified, and is about six ``clk_ahb`` cycles. IDLE and BUSY transfers get a
zero-wait OKAY, and so does a transfer with ``ahb_hsel`` low.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - register write against the core reset
     - When ``rst_core_n`` falls, a transfer whose OKAY is already on
       ``ahb_hreadyout`` in the last cycle of its data phase completes, and
       every other transfer in its data phase ends in ERROR. So does every
       transfer started while the core domain is in reset.
       Whether an outstanding write reached the register before the reset is
       free, and a reset clears it anyway.
   * - register write against the AHB reset
     - The transfer is abandoned. The write is performed in full or not at
       all, and which is free. No later access is affected.
   * - trigger against an event in progress
     - The trigger is refused and counted.
   * - trigger against BIST
     - The outcome is free for a trigger whose acceptance cycle falls within
       the two cycles after the edge that first samples ``mbist_en`` high or
       performs the ``CTRL.BIST_START`` write. Later triggers are refused and
       counted until the run ends. The event of an accepted trigger is
       drained first.
   * - BIST start against capture
     - Capture stops on every link before the first March operation.
   * - re-arm against trigger
     - A link re-armed during a drain is not filled until ``pre`` words
       later, and the event in progress refuses triggers anyway.
   * - two trigger units in one cycle
     - One trigger; both units are named in event beat 2.
   * - software write to ``WINDOW`` or ``OFFSETk`` during an event
     - The event keeps the values taken at its acceptance.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - ``rst_core_n``
     - Clears every ``clk_core`` register and both halves of the AHB bridge.
       All 16 links leave reset in the same cycle and start capturing. The
       register bank returns to its reset values. A transfer whose address
       phase ends at or before the second rising edge of ``clk_ahb`` after
       ``rst_core_n`` rises gets ERROR, and the slave takes the one that
       ends at the third.
   * - ``rst_ahb_n``
     - Clears the AHB slave and both halves of the bridge. Capture, triggers
       and readout go on, and the registers keep their values.

At power-up both resets must be asserted together, since each domain's half
of the bridge starts unknown until its own reset has acted. Later, either
reset may be asserted alone.

Each reset must be held low for at least 4 cycles of ``clk_ahb`` (80 ns),
which covers both synchronizers, the spine pipeline and the bridge.

A reset ends when its synchronizer releases the logic, at the second rising
edge of its clock after the reset pin rises. The first AHB address phase that
the slave takes is therefore the one that ends at the third rising edge of
``clk_ahb`` after ``rst_ahb_n`` rises. An address phase that ends earlier is
ignored, as during the reset, with a zero-wait OKAY, so the AHB master must not
start a transfer before then. The core side is likewise out of reset from the
second rising edge of ``clk_core`` after ``rst_core_n`` rises, and all 16
links leave reset two cycles later, after the spine and partition registers. No port
accepts a transfer while the logic behind it is in reset: ``daq_tvalid`` and
``dec_valid`` are low during the core reset, and ``ahb_hreadyout`` is high with
OKAY during the AHB reset.

Partition ports (``lsm_quad``)
------------------------------

Each partition instance ``u_quadq`` handles links 4q to 4q+3 as its local
links 0 to 3. Every ``sp_`` input is captured by a register at the partition's
edge, and every output is driven from one. The top has exactly one spine
register on each ``sp_`` bus in each direction, for every partition.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock.
   * - ``sp_rst_n``
     - in
     - 1
     - Core reset from the spine, asserted asynchronously and released
       synchronously.
   * - ``rx_data``, ``dec_data``, ``dec_k``, ``dec_valid``, ``dec_err``
     - in, out
     - 160, 128, 16, 4, 4
     - The four links, as at the top.
   * - ``sp_bx``
     - in
     - 12
     - Bunch-crossing counter.
   * - ``sp_pre``
     - in
     - 9
     - ``pre``, for the filled flags.
   * - ``sp_freeze``, ``sp_stop``
     - in
     - 4, 4
     - Freeze and stop strobes, one bit for each link.
   * - ``sp_rd_valid``, ``sp_rd_link``, ``sp_rd_type``, ``sp_rd_offset``
     - in
     - 1, 2, 2, 8
     - Read command. Type 0 reads the word at S + ``sp_rd_offset``, type 1
       returns the link header, type 2 re-arms the link.
   * - ``sp_bist_en``, ``sp_bist_addr``, ``sp_bist_bg``, ``sp_bist_value``,
       ``sp_bist_write``, ``sp_bist_read``
     - in
     - 1, 8, 1, 1, 1, 1
     - BIST command: SRAMs in BIST, address, background (0 solid, 1
       checkerboard), value and operation.
   * - ``sp_rd_data``, ``sp_rd_data_valid``
     - out
     - 48, 1
     - Read return. A header returns ``{30'h0, state[1:0], S[7:0], F[7:0]}``.
   * - ``sp_locked``, ``sp_error``, ``sp_filled``, ``sp_state``
     - out
     - 4, 4, 4, 8
     - Link status, one entry for each link.
   * - ``sp_bist_fail``
     - out
     - 4
     - Sticky BIST fail flag of each SRAM, cleared when ``sp_bist_en`` rises.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - Scan.

A read command sampled at the partition's input at edge r returns its data
from the partition's output register at edge r+4, and the top sees it at edge
r+5. Commands for different links may follow each other in every cycle.
