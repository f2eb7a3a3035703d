# Link spy-and-capture monitor

The link spy-and-capture monitor sits inline on the 16 optical links of a
trigger link-processing chip. It finds the K28.5 comma at any bit offset of
each 40-bit raw word, realigns and decodes the 8b/10b stream, and drives the
decoded words east to the trigger algorithm block with a fixed latency of five
cycles. Every decoded word, stamped with its bunch-crossing number, is also
written into a 256-word ring buffer per link. On a trigger all 16 buffers
freeze on the same crossing, and the frozen windows drain to DAQ over a 32-bit
AXI4-Stream port. An AHB-Lite port holds the registers, and a memory BIST
controller tests all 16 SRAMs.

The block is built in IHP SG13G2 at 137.5 MHz as four identical hardened
partitions (`lsm_quad`, four links and four SRAMs each) under one top
(`lsm_top`). Revision 02 (`lsm_top_eco1`, release 1.3) adds each link's lock
flag to bit 7 of its header beat and raises the ID to `32'h4C53_4D02`, as a
metal-only ECO of the top made with its spare cells; the partitions and every
cell of the top stay those of release 1.2. Speed grade S150 (`lsm_quad_s150`,
`lsm_top_s150`) is revision 02 laid out again at both levels for a 150 MHz core
clock, the trigger system's 6.0 Gb/s link option, with the same RTL, bench,
register map and latencies in cycles.
Revision 03 mends three faults of revision 02's RTL: a re-armed link could
report filled for one cycle with no word written, and each reset reached logic
of the other clock domain through the AHB bridge (`doc/design_review.rst`,
J1 to J3). Derivative D512 (`lsm_quad_d512`, `lsm_top_d512`) is revision 03
at 137.5 MHz with a 512-word ring buffer on every link, on the kit's 512x64
SRAM, for capture windows of up to 512 crossings; both levels are laid out
again from synthesis. Revision 03 is also laid out again in both speed grades
(`lsm_quad_r03`, `lsm_top_r03`, `lsm_quad_s150_r03`, `lsm_top_s150_r03`) as a
drop-in for the released revision 02 levels, which stay as released, with
those faults.

<img src="runs/lsm_top_route.png" width="225" alt="Routed top level">

The routed top: the four partitions stacked north to south, the spine along
the east edge and the top's own logic in the south strip.

## Targets and results

### 137.5 MHz

Figures name their run (rows of `runs/runs.csv`, records in `runs/`). They come
from `make signoff`, `make release` and `make handoff` from a clean checkout of
commit `2f215a5` into an empty build folder (record `runs/release_1_3.rst`);
`make signoff` from a clean checkout of `a5bec76` (release 1.4,
`runs/release_1_4.rst`) rebuilt the same GDS and passed with the same figures.
The layouts are runs quad-16 and top-21 (release 1.2, revision 01, rebuilt
from the frozen sources) and eco1-02 (revision 02, the ECO of top-21). SRAM
timing and power rest on the kit's Liberty views of the SRAM.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), 220 ps setup uncertainty, 5% OCV | 137.5 MHz, setup slack >= 0 | partition +0.656 ns; top +0.282 ns over every mode (release 1.2: +0.370 ns) | quad-16, eco1-02 sign-off |
| Hold at slow and fast corners | >= 0 | partition +0.038 ns; top +0.087 ns | quad-16, eco1-02 sign-off |
| Flat timing across both levels, every mode | setup and hold >= 0 | setup +0.280 ns, hold +0.038 ns | eco1-02 checks |
| Flow timing after routing against sign-off | within 25 ps, every mode at both corners | within 1 ps (partition) and 2 ps (top) | `make flow-timing-eco1`, quad-16, eco1-02 |
| Raw word in to decoded word out | <= 5 cycles, equal on all links | 5, spread 0 (RTL and final netlists) | bench; netlist checks |
| Trigger match to freeze | <= 4 cycles, equal on all links | 4, spread 0 (RTL and final netlists) | bench; netlist checks |
| Full drain of 16 windows | about 6,200 cycles | 6,165 cycles | bench `workload` |
| Lock flag in the link header, `ID` | revision 02 | bit 7 judged against the model by the stated window in every header; `ID` reads `32'h4C53_4D02` | bench of revision 02 |
| Placed cells, fill, decap and ties left out | about 72,000 in all | 12,285 a partition, 21,843 of the top's own, 70,983 in all (eight trigger units) | `make cell-counts`, quad-16, top-21 |
| Partition outline | 52% utilization, die <= 695,300 um2 | 52.0% routed; 1,242.72 x 559.44 um (695,227 um2) | quad-16 |
| Top outline | die <= 4,235,000 um2 | 1,512.96 x 2,793.42 um (4,226,333 um2) | top-21, eco1-02 |
| Channels between partitions | <= 40 um | 22.68 um | top floorplan |
| Static IR drop per rail, per level | 0.8% at the power window | partition 0.225% VDD, 0.065% VSS (46.5 mW); top 0.424% VDD, 0.479% VSS (204.5 mW) | quad-16, eco1-02 sign-off |
| Antenna violations | 0 | 0 at both levels; the stricter deck on the merged GDS finds no marker | quad-16, eco1-02 |
| Decap share of filler area | >= 60% | partition 89.9%; top 96.8% | quad-16, eco1-02 |
| Spare cells | 1.5% of instances unused, <= 150 um from a group with an unused one | partition 1.54%, 122.7 um; top 20 of 369 used by ECO 1, 349 unused (1.59%), 146.0 um | quad-16, eco1-02 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | narrowest gap 6.00 um | eco1-02 checks |
| DRC and LVS, final filled GDS | clean, no waiver | partition clean with the kit's main and extra rules (quad-16 sign-off); both tops clean with the main, extra and density rules on the GDS with the filler-rule fill and slits | quad-16 sign-off; sign-off `drc` and `lvs` at commit `645bbef` (`runs/fill_rules.rst`) |
| Memory BIST on the final netlist | passes, and fails on a faulty SRAM | passes; flags exactly the faulty SRAMs in each of 17 fault runs and in the bench's two failing-SRAM runs on both levels' netlists | netlist checks, `make bist-fault-eco1`, `make sram-fault-runs-eco1`, gate-level runs |
| Mutants caught, main and control draws | sign-off command's bars, release bars | partition 28 of 30, 19 of 20; top 26 of 30, 18 of 20 (revision 02, as release 1.2) | quad-16, eco1-02 sign-off and release |
| Line and branch coverage | sign-off command's bars | partition 100%, 98.8%; top 99.8%, 97.9% | quad-16, eco1-02 sign-off |
| ECO 1, metal only | no cell added, removed, moved or resized; metal and via layers alone differ | 0, 0, 0, 0; 213 nets rerouted; the XOR against release 1.2 lists 14 metal and via layers and nothing else | eco1-02 sign-off `frozen`, `make check-metal-only-eco1` |

The IR limit is the specification's 2% per rail at 1.25 times the power of
the window, shared as 0.8% per level at the window's power. The power window
of each level is a drain in which that level's other links have re-armed and
capture (*Verification*, Runs). The top's worst setup path is now the new
lock-flag path from `u_spine0` to `daq_tdata[7]` (`runs/eco1.rst`).

### Speed grade S150

Figures come from `make signoff` from a clean checkout of commit `a5bec76`
into an empty build folder (record `runs/release_1_4.rst`), whose S150 layouts
are the same DEF and GDS as the work tree's runs s150-quad-04 and s150-top-02
(`runs/s150.rst`). Port budgets are the specification's figures in ns, as at
137.5 MHz.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, 220 ps setup uncertainty, 5% OCV | 150 MHz (6.6667 ns), setup slack >= 0 | partition +0.070 ns (`scan_in[0]` in `func`); top +0.089 ns over every mode (register bank read) | s150-quad-04, s150-top-02 sign-off |
| Hold at slow and fast corners | >= 0 | partition +0.056 ns; top +0.111 ns | s150-quad-04, s150-top-02 sign-off |
| Port budgets, crossing bound | the specification's in ns; crossings <= 6.5 ns | met in every mode; 6.5 ns | s150-top-02 sign-off `slack`, `sdc` |
| Flat timing across both S150 levels, every mode | setup and hold >= 0 | setup +0.088 ns, hold +0.056 ns | `make GRADE=s150 check-flat` |
| Flow timing after routing against sign-off | within 25 ps | within 1 ps (partition) and 7 ps (top) | `make GRADE=s150 flow-timing` |
| Link and freeze latency | 5 and 4 cycles, equal on all links | 5 and 4 (33.3 and 26.7 ns), spread 0, RTL and final netlists | bench; `make netlist-latency-s150` |
| Full drain of 16 windows | about 6,200 cycles | 6,165 cycles | bench `workload` |
| Placed cells, fill, decap and ties left out | about 72,000 in all | 12,208 a partition, 21,514 of the top's own, 70,346 in all | `make GRADE=s150 cell-counts` |
| Partition outline | 52% utilization | 51.8% routed; 1,242.72 x 559.44 um, the released rows | s150-quad-04 |
| Top outline | height from the partition | 1,512.96 x 2,793.42 um | s150-top-02 |
| Static IR drop per rail, per level | 0.8% at the power window, at 150 MHz | partition 0.245% VDD, 0.057% VSS (50.4 mW); top 0.465% VDD, 0.529% VSS (222.1 mW) | S150 sign-off |
| Antenna violations | 0 | 0 at both levels; the stricter deck finds no marker | S150 sign-off, `check-antenna-top` |
| Decap share of filler area | >= 60% | partition 90.0%; top 96.7% | S150 checks |
| Spare cells | 1.5%, <= 150 um | partition 1.55%, 122.4 um; top 1.70%, 146.0 um | S150 checks |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | narrowest gap 6.00 um | `make GRADE=s150 check-tm2` |
| DRC and LVS, final filled GDS | clean | partition clean (S150 sign-off); top clean with the main, extra and density rules on the GDS with the filler-rule fill and slits | S150 sign-off; sign-off `drc` and `lvs` at commit `645bbef` |
| BIST on the final netlists | passes, fails on a faulty SRAM | passes; 17 fault runs and the two failing-SRAM runs flag exactly their SRAMs | `make netlist-checks-s150`, `make sram-fault-runs-s150` |
| Mutants, main and control draws | sign-off command's bars | partition 28 of 30, 19 of 20; top 26 of 30, 18 of 20 | S150 sign-off |
| Line and branch coverage | sign-off command's bars | partition 100%, 98.75%; top 99.8%, 97.9% | S150 sign-off |

### Revision 03

Revision 03 is laid out again from synthesis in both speed grades on the
released outlines, pins and settings (`lsm_quad_r03`, `lsm_top_r03` at
137.5 MHz; `lsm_quad_s150_r03`, `lsm_top_s150_r03` at S150). Figures come from
the work tree's runs r03-quad-01, r03-top-01, s150-r03-quad-01 and
s150-r03-top-01 (`runs/r03.rst`) on the flow of commit `94d6a22`, and from
their sign-off runs with the bench of commit `1b16e2e`, all four SIGNOFF PASS.
The targets not listed are as for revision 02 in each grade.

| Target | Specification | 137.5 MHz | S150 | Run |
| --- | --- | --- | --- | --- |
| Setup slack, slow corner, every mode | >= 0 | partition +0.655 ns; top +0.086 ns | partition +0.018 ns (scan input in `func`); top +0.334 ns | sign-off |
| Hold slack, slow and fast corners | >= 0 | partition +0.061 ns; top +0.113 ns | partition +0.053 ns; top +0.122 ns | sign-off |
| Drop-in for revision 02 | ports, pin shapes, pin order and outline of the released twin | kept at both levels | kept at both levels | sign-off `frozen` |
| Fill after a re-arm (review J1) | a trigger only after `pre` words on every link | 401 events with a request in every cycle, none early | the same | bench `refused` |
| Reset crossings (review J2, J3) | each reset reaches the other domain through a synchronizer | no crossing left, two held registers waived with reasons | the same RTL | `make check-rdc-eco2` |
| Partition outline | 52% utilization, released rows | 52.1% routed; 1,242.72 x 559.44 um | 51.9%; the same | `check-utilization`, sign-off |
| Static IR drop per rail, per level | 0.8% at the power window | partition 0.225% VDD, 0.050% VSS (46.6 mW); top 0.444% VDD, 0.483% VSS (204.8 mW) | partition 0.245% VDD, 0.062% VSS (50.8 mW); top 0.472% VDD, 0.530% VSS (224.2 mW) | sign-off |
| Mutants, main and control draws | sign-off command's bars | partition 28 of 30, 19 of 20; top 26 of 30, 18 of 20 | the same | sign-off |
| Line and branch coverage | sign-off command's bars | partition 100%, 98.8%; top 99.8%, 97.7% | the same | sign-off |
| DRC and LVS, final filled GDS | clean | partition clean; top clean with the main, extra and density rules on the GDS with the filler-rule fill and slits | the same | sign-off; the tops' `drc` and `lvs` at commit `645bbef` |
| Flow timing after routing against sign-off | within 25 ps, every mode at both corners | partition within 1 ps; top 42 ps at the slow corner's hold (output port, flow pessimistic), the rest within 2 ps: **fails** | within 3 ps at both levels | `make GRADE=r03 flow-timing`, `GRADE=s150_r03` |

### Derivative D512

Figures come from the work tree's runs d512-quad-04 and d512-top-04 on
revision 03 (`runs/d512.rst`), on the flow of commit `94d6a22`, whose
sign-off runs passed.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, 220 ps setup uncertainty, 5% OCV | 137.5 MHz, setup slack >= 0 | partition +0.119 ns (scan input in `func`); top +0.334 ns over every mode | d512-quad-04, d512-top-04 sign-off |
| Hold at slow and fast corners | >= 0 | partition +0.052 ns; top +0.113 ns | d512-quad-04, d512-top-04 sign-off |
| SRAM read path, `A_DOUT` to `read_data` (review H2) | setup >= 0 with the skew inside the 0.30 ns clock window | +0.298 to +0.377 ns on the final extraction; SRAMs 0.24 to 0.32 ns before the flip-flop mean, read_data 0.12 to 0.22 ns after it | d512-quad-04, tree report |
| Flat timing across both D512 levels, every mode | setup and hold >= 0 | setup +0.297 ns, hold +0.052 ns; `u_quad0`'s scan ports +1.090 ns and +1.329 ns | `make GRADE=d512 check-flat` |
| Clocks across the levels | levels within 0.15 ns, flip-flops within 0.30 ns of the mean | partitions -0.089 to -0.097 ns against the top (slow), -0.016 to -0.035 ns (fast); none outside | `make GRADE=d512 check-level-clocks` |
| Link and freeze latency | 5 and 4 cycles, equal on all links | 5 and 4, spread 0, RTL and final netlists | bench; `make netlist-latency-d512` |
| Full drain of 16 windows of 512 words | <= 12,350 cycles | 12,309 cycles | bench `workload` |
| Fill count at `pre` of 257 to 512 (review H1) | `FILLED` after exactly `pre` words | `pre` 300 and 512 accepted first at the fill edge + 2; refused before | bench `refused`, `windows` |
| Fill after a re-arm (review J1) | a trigger only after `pre` words on every link | 400 events with a request in every cycle, none early, RTL and final netlists | bench `refused`; `make d512-change-netlist` |
| Placed cells, fill, decap and ties left out | about 72,000 in all | 12,836 a partition, 22,114 of the top's own, 73,458 in all | `make GRADE=d512 cell-counts` |
| Partition outline | 52% utilization | 51.9% routed; 1,618.56 x 638.82 um (1,033,968 um2) | d512-quad-04 |
| Top outline | channels <= 40 um | 1,888.80 x 3,110.94 um, channels 22.68 um | d512-top-04 |
| Static IR drop per rail, per level | 0.8% at the power window | partition 0.060% VDD, 0.067% VSS (63.0 mW); top 0.516% VDD, 0.546% VSS (271.0 mW) | D512 sign-off |
| Antenna violations | 0 | 0 at both levels; the stricter deck on the merged top GDS finds no marker | D512 sign-off, `check-antenna-top` |
| Decap share of filler area | >= 60% | partition 88.2%; top 97.5% | D512 checks |
| Spare cells | 1.5%, <= 150 um | partition 1.87%, 116.4 um; top 1.94%, 146.0 um | D512 checks |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | narrowest gap 6.00 um | `make GRADE=d512 check-tm2` |
| DRC and LVS, final filled GDS | clean | partition clean; top clean with the main, extra and density rules on the GDS with the filler-rule fill and slits | D512 sign-off; the top's `drc` and `lvs` at commit `645bbef` |
| BIST on the final netlists, 512 x 64 | passes, fails on a faulty SRAM | passes; 17 fault runs (words up to 511, bits up to 63) and the two failing-SRAM runs flag exactly their SRAMs | `make netlist-checks-d512`, `make sram-fault-runs-d512` |
| Mutants, main and control draws | sign-off command's bars | partition 28 of 30, 20 of 20; top 26 of 30, 18 of 20 | D512 sign-off |
| Line and branch coverage | sign-off command's bars | partition 100%, 98.8%; top 99.8%, 97.7% | D512 sign-off |

## Status

**Top fill and slits.** The six tops' GDS up to commit `9c83d1a` break the
kit's filler rules on Metal1 to Metal5 (fill squares under the least width of
1 um, MxFil.a1, and closer than the spacing of 0.42 um, MxFil.b) and its slit
rule on TopMetal2 (the VDD supply taps are 32 um wide, over the 30 um allowed
without a slit, Slt.c.TM2). Their sign-off runs did not show it, since the top
configurations left the kit's extra rules out. From commit `d2afdbe` a step
after the released fill (`flow/top_fill_rules.py`) fills Metal1 to Metal5
again with tiles cut to the free room, none under 1 um wide, and cuts four
slits into each VDD tap; the new GDS differ from the earlier ones on those
fill layers and the slit layer alone (`runs/fill_rules.rst`). From commit
`645bbef` the top configurations run the extra rules. On the new GDS the six
tops pass sign-off's `drc` check (the main and extra rules and density) and
its `lvs` check, and the five partitions, whose GDS did not change, pass both
with the extra rules (`signoff run --only drc,lvs`, at commit `645bbef`).
`make check-fill-slits-bad` shows the step refusing taps that it cannot slit.
Not run on the new GDS: the tops' whole sign-off runs (their other checks read
the DEF, netlists, parasitics and benches, which did not change), the release
bars and `make signoff`; the SIGNOFF PASS rows of the tops in
`runs/signoff.csv` are of the GDS before.

**Revision 03** mends the three faults of revision 02's RTL (review J1 to J3):
`lsm_capture` takes the cleared count's result for `filled` at a re-arm, and
each reset now clears only its own half of the AHB bridge, the other half
seeing it through a synchronizer (`eco/eco2/`, *Specification*, Revision 03).
The bench's `refused` run judges every link's fill at 400 events with a
request in every cycle and fails on revision 02's RTL; the reset-crossing
check (`make check-rdc-eco2`) fails on revision 02's synthesized top with 507
crossing groups and passes on revision 03's. The bench's `comma` run sends
each K28.5 form alone at each of the 40 window positions and refuses a link
blind to either form at one position (`make eco2-comma-bad`), which the S150
levels' mutant draws had shown missing (`runs/bench_single_form_commas.rst`).
In the work tree revision 03 had SIGNOFF PASS at all six of its levels, with
that bench, on the GDS before the filler-rule fill: `lsm_quad_r03`, `lsm_top_r03`, `lsm_quad_s150_r03` and
`lsm_top_s150_r03` (each held to its released twin's ports, pins, pin order
and outline), `lsm_quad_d512` and `lsm_top_d512` (`runs/r03.rst`,
`runs/d512.rst`). Every project check of D512's and the S150 revision 03
layouts passed, and every one of the 137.5 MHz revision 03 layouts but flow
timing at the top (below). The layouts are of the flow of commit `94d6a22`,
the sign-off runs of the bench of commit `1b16e2e`; the released
configurations did not change.

A clean checkout of commit `2096484` rebuilt all six layouts of revision 03
and D512 with the same DEF, GDS and netlist bytes as the signed-off ones, and
the release bars passed at the four revision 03 levels in the work tree
(`runs/r03.rst`). Since commit `76dda6b` make writes the routed partition's
views before it starts a top, so a single make from an empty build folder
builds the signed-off layouts: in a clone of `76dda6b`, `make GRADE=r03
finish-top`, `make GRADE=d512 finish-top` and a plain `make` gave the same
bytes for revision 03's and D512's layouts and release 1.4's GDS for the
released levels (`runs/r03.rst`).

Open: `make signoff` (eleven configurations in three chains), `make release`
and `make handoff` from one clean checkout, which would make release 1.5, were
not run for revision 03, nor for the tops' new fill and slits. Until then release 1.4 below is the latest release, and its products are revision 02 with the
three faults and with top GDS that break the kit's filler and slit rules. A project check fails: flow timing against sign-off at
`lsm_top_r03` is 42 ps apart, over the 25 ps bar, at the slow corner's hold,
where the flow reads the readout output `daq_tdata[14]` at +0.355 ns and
sign-off every output at +0.448 ns or more. It is the timers' known
difference on output ports (below), on the safe side, and the flow's timing
step is unchanged. `make checks-r03` stops there, before its cell counts and
netlist checks (which passed when run by themselves), so `make signoff-r03`
and `make signoff` end failing. Known
for revision 03, each listed in its record: the capture write pointer that
steps in the stop and re-arm cycles survives in both partitions' control
draws, and the bench has no test for it, since the ports do not show a
link's re-arm cycle; the S150 partition's worst setup path keeps +0.018 ns (a
scan input in `func`); a transfer completes with OKAY if `rst_core_n` falls in
the last three cycles of its data phase, either outcome is possible if it falls
in the fourth-to-last, and an earlier fall gives the two-cycle ERROR (interface
guide, Revision 03);
revision 02's bench, locked with its release, keeps its early drop of lock
after four errored words and its disparity kept over a relock at the same
offset, which revision 03's bench mends (`doc/verification.rst`).

**Release 1.4** is revision 02 in two speed grades, 137.5 MHz and S150
(150 MHz), and the commit whose README first names it. Its sources, flow and
configurations are those of commit `a5bec76`; the commits after it change only
records and documents. `make signoff`, `make release` and `make handoff` ran
from a clean checkout of `a5bec76` into an empty build folder
(`runs/release_1_4.rst`).

* Sign-off runs (`make signoff`, 8,906 s with both grades' chains side by
  side): SIGNOFF PASS at `lsm_quad` (30 checks), `lsm_top` (31),
  `lsm_top_eco1` (32), `lsm_quad_s150` (30) and `lsm_top_s150` (31), lock and
  record included, `signoff/pending` empty, and every project check passing
  on the S150 layouts and on both 137.5 MHz top layouts.
* Release bars (`make release`, same checkout, 4,934 s): SIGNOFF PASS at all
  five configurations.
* The released levels kept release 1.3's bytes: `make check-released-gds`
  found partition `80ccf9c6`, release 1.2's top `2ff46864` and revision 02's
  top `0d3cfe85` (sha256), and refused a copy with one byte changed. Those
  top GDS break the kit's filler and slit rules (below); the flow now writes
  the tops with the filler-rule fill, and the check holds them to those
  bytes.
* S150 closes at both levels with the released outlines: the partition at
  51.8% on its released 146 rows, setup +0.070 ns and hold +0.056 ns, the top
  +0.089 ns and +0.111 ns, flat across the levels +0.088 ns and +0.056 ns.
  Its layouts are the same DEF and GDS in the clean checkout and the work
  tree (partition `7f500dcb`, top `6195d1ff`).
* Hand-off (`make handoff`, same checkout): both grades' views, parasitics,
  standalone SDC and reports, in `build/handoff/` and `build/handoff_s150/`,
  each named in its `REVISION`; the views agree with flat timing on the port
  arcs within 10, 5 and 3 ps (137.5 MHz) and 11, 10 and 8 ps (S150) at the
  slow, typical and fast corners.

The frozen releases are locked: release 1.2's RTL, bench, constraints, flow
scripts and design descriptions, ECO 1's patches and scripts, and release
1.4's S150 layouts, which `make check-released-gds` holds to their bytes.
S150 adds its own constraints, settings and two stage scripts (`flow/s150/`),
and runs the released stage scripts unchanged through its stage runner, as
revision 03 does with `flow/r03/` and `flow/s150_r03/`.

Known weaknesses of S150, each listed in its record: its worst setup paths
have little room (partition +0.070 ns on a scan input in `func`, where the
scan enable is held low; top +0.089 ns on the register bank's read); the
S150 top's setup was met only by a timing ECO on the route's extraction, after
the router's estimates at global route read 0.6 ns better than the
extraction (`runs/s150.rst`); the cell spreading of S150's routing ECO acted
in run s150-quad-03 alone, and the final partition did not need it; and CI
took 2,006 s with the release build running beside it, not measured on an
idle machine.

Known difference, on the safe side: the flow's timer reads output hold and
setup against a reference register 35 to 66 ps lower than sign-off on the
readout ports (`daq_tdata[15]` at the slow corner: 0.641 ns against
0.676 ns), because it takes the reference register's clock arrival late for
hold, where sign-off's timer takes it early (`runs/flow_timing.rst`,
`tools/README.rst`). The flow therefore repairs these ports with margin to
spare. On the released layouts the worst paths of every mode still agree
within 2 ps; on revision 03's 137.5 MHz top the readout port is the flow's
worst hold at the slow corner, and flow timing fails there (`runs/r03.rst`).

Release 1.3 is commit `15d5d53` (built from `2f215a5`): revision 02 at 137.5
MHz alone, which passed the sign-off runs and the release bars at all three
configurations (`runs/release_1_3.rst`). Earlier releases are revision 01:
release 1.2 is commit `7521338` (built from `407ec7a`), release 1.1 commit
`c779450` (built from `5909309`) and release 1.0 commit `3526592`. Release 1.2
passed the sign-off runs and the release bars at both levels; release 1.1 and
1.0 missed the top's release bar for mutants, 25 of 30 against 26
(`runs/release_1_1.rst`, `runs/release.rst`). To rebuild an earlier release,
check its commit out in a clone of its own with an empty `build/`, then run
`make signoff`, `make release` and `make handoff`.

Closed: the specification, the review tables (R1 to R14, S1 to S5, E1 to E4,
G1 to G4, H1 to H4, J1 to J3), revision 03 in both speed grades with its
patches of the RTL and bench (`eco/eco2/`) and its stage runner and settings
(`flow/r03/`, `flow/s150_r03/`), the reset-domain crossing check of the
synthesized tops, derivative D512 at both levels with its patched sources, constraints, settings and two clock tree stages (`d512/`, `flow/d512/`), speed grade S150 at both levels with its constraints, settings and
own ECO stages (`flow/s150/`), the RTL (eight trigger units) and its self-checking bench with twelve runs,
two of them with failing SRAMs, constraints for the `func`, `shift` and
`mbist` modes, the flow of both levels from synthesis to routed, filled GDS
with the routed stages timed on OpenROAD's extraction one mode and corner a
session, the metal-only ECO of revision 02 with its patched bench, the
hand-off views, parasitics and reports (`make handoff`,
`doc/integration.rst`), and the project's own checks (utilization, decap,
spares, TM2.bR, the stricter antenna deck, clocks across the levels, flat
timing, flow timing against sign-off, the scan flush of all 20 chains, the
four-state reset check, the latencies and BIST on the final netlists, BIST
with a faulty SRAM, the failing-SRAM runs on the netlists, and the metal-only
XOR of revision 02). Each own check refuses its bad input.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It takes the D512 partition through synthesis and placement with its floorplan
and scan check, proves the placed netlist equal to the RTL, runs the early
sign-off of both D512 levels and, on their synthesized netlists, of the three
released, both S150 and the four revision 03 configurations, the four-state
reset check, the patches' bad cases, revision 03's bench and its refusal of
revision 02 and of a comma search blind to one K28.5 form, the reset-crossing check of revision 03's and D512's tops with its
bad cases, and the lock of every configuration, and, beside the flow, the
sign-off command's bench, coverage and mutants at both D512 levels. The
bench, coverage and mutants of the other configurations are left to `make
signoff`. `.ci/run` with an empty `HOME` on a clean checkout of commit
`7e49f7a` took 1,183 s, with two sign-off runs beside it for its first 17
minutes (`runs/ci_checks.rst`).

`make` builds both levels to their routed and filled GDS, and revision 02's
ECO of the top, each top on its routed partition's views, which make writes
before it starts the top. `make signoff` builds and judges all eleven configurations. It
builds the released and S150 layouts first, each partition's views in a make
before its top's, which revision 03's sign-off runs compare with, and then runs three chains: the released chain (`lsm_quad`,
`lsm_top`, then the ECO and `lsm_top_eco1`, and the project's checks on both
top layouts), the S150 chain (`make signoff-s150`) followed by D512 (`make
signoff-d512`), and revision 03 at 137.5 MHz (`make signoff-r03`) followed by
revision 03 at S150 (`make signoff-s150_r03`), each with its sign-off runs and
every project check on its layouts, logs in `build/logs/`. Then it checks that
the five released GDS keep their recorded sha256 (`make check-released-gds`): the partitions' release bytes and the tops' bytes with the filler-rule fill.
Each chain runs at the pinned thread count of 4; a fourth sign-off run beside
three chains was once killed for lack of memory. `make release` runs the
release bars on all eleven, and `make handoff` builds the hand-off of both
grades of revisions 02 and 03 and of D512 (`build/handoff_r03/`,
`build/handoff_s150_r03/`, `build/handoff_d512/`). Any layout target builds
the revision 03 level with `GRADE=r03` or `GRADE=s150_r03` (*Physical design*,
Revision 03).
Any layout target builds the D512 level with
`GRADE=d512` (*Physical design*, Derivative D512).
Any layout target builds the S150 level instead with `GRADE=s150`, such as
`make GRADE=s150 finish-top` (*Physical design*, Speed grade S150).
`EARLY_VIEWS=1` builds a top on the early views from the partition's clock
tree instead, to work on it before the partition is routed; such a top comes
out different from the signed-off one (*Physical design*, Building the top). `make
timing-quad` and `make timing-top` time each routed stage on OpenROAD's
extraction, one mode and corner a session, and `make flow-timing` and `make
flow-timing-eco1` hold them to the sign-off runs. `make sram-fault-runs` runs
the bench's failing-SRAM runs in four states on the RTL and the netlists.
`make eco1` builds revision 02 (`eco/eco1/`, *Physical design*, Revision 02),
`make checks-top-eco1` runs the top's checks and the metal-only XOR on it, and
`make netlist-checks-eco1` the netlist checks with the patched bench. `make
handoff` builds what chip integration takes, for each grade in its own folder
(`build/handoff/`, `build/handoff_s150/`): the top's GDS, LEF abstract,
Liberty at three corners, standalone SDC for each mode, netlists and SPEF of
both levels at each RC corner, the partition's views, and the reports of
`doc/integration.rst`. `make cell-counts` counts placed cells. Results go to
`build/`, which you can make a link to a cache folder.

The project needs these installed tools: the sign-off command `signoff`, the
team's synthesis, layout, simulation and equivalence tools (named, with their
versions and the step that each runs, in `tools/README.rst`), OpenROAD,
Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | Structure, pipelines, clocks, resets, modes, memories |
| `doc/interface.rst` | Ports, registers, stream format, resets, the latencies |
| `doc/physical.rst` | Floorplans, power grids, partition budgets, flow |
| `doc/verification.rst` | Testbench runs, figures, what is not covered |
| `doc/design_review.rst` | Review findings and what covers each |
| `doc/integration.rst` | Placing the block: views, pins, power, clocks, budgets, resets, scan, BIST |
| `runs/README.rst` | Run table and the records of the runs that decided something |
