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
(`lsm_top`).

<img src="runs/lsm_top_route.png" width="225" alt="Routed top level">

The routed top: the four partitions stacked north to south, the spine along
the east edge and the top's own logic in the south strip.

## Targets and results

Figures name their run (rows of `runs/runs.csv`, records in `runs/`). They come
from `make signoff`, `make release` and `make handoff` from a clean checkout of
commit `407ec7a` into an empty build folder (record `runs/release_1_2.rst`),
whose layouts are runs quad-16 (the partition's layout of quad-15, unchanged)
and top-21, the same as in release 1.1. SRAM timing and power rest on the
kit's Liberty views of the SRAM.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), 220 ps setup uncertainty, 5% OCV | 137.5 MHz, setup slack >= 0 | partition +0.656 ns; top +0.370 ns over every mode | quad-16, top-21 sign-off |
| Hold at slow and fast corners | >= 0 | partition +0.038 ns; top +0.088 ns | quad-16, top-21 sign-off |
| Flat timing across both levels, every mode | setup and hold >= 0 | setup +0.368 ns, hold +0.038 ns | top-21 checks |
| Flow timing after routing against sign-off | within 25 ps, every mode at both corners | within 1 ps (partition) and 2 ps (top) | `make flow-timing`, quad-16, top-21 |
| Raw word in to decoded word out | <= 5 cycles, equal on all links | 5, spread 0 (RTL and final netlists) | bench; netlist checks |
| Trigger match to freeze | <= 4 cycles, equal on all links | 4, spread 0 (RTL and final netlists) | bench; netlist checks |
| Full drain of 16 windows | about 6,200 cycles | 6,165 cycles | bench `workload` |
| Placed cells, fill, decap and ties left out | about 72,000 in all | 12,285 a partition, 21,843 of the top's own, 70,983 in all (eight trigger units) | `make cell-counts`, quad-16, top-21 |
| Partition outline | 52% utilization, die <= 695,300 um2 | 52.0% routed; 1,242.72 x 559.44 um (695,227 um2) | quad-16 |
| Top outline | die <= 4,235,000 um2 | 1,512.96 x 2,793.42 um (4,226,333 um2) | top-21 |
| Channels between partitions | <= 40 um | 22.68 um | top floorplan |
| Static IR drop per rail, per level | 0.8% at the power window | partition 0.225% VDD, 0.065% VSS (46.5 mW); top 0.424% VDD, 0.479% VSS (204.5 mW) | quad-16, top-21 sign-off |
| Antenna violations | 0 | 0 at both levels; the stricter deck on the merged GDS finds no marker | quad-16, top-21 |
| Decap share of filler area | >= 60% | partition 89.9%; top 96.8% | quad-16, top-21 |
| Spare cells | 1.5% of instances, <= 150 um | partition 1.54%, 122.7 um; top 1.68%, 146.0 um | quad-16, top-21 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | narrowest gap 6.00 um | top-21 checks |
| DRC and LVS, final filled GDS | clean, no waiver | clean at both levels, density rules included at the top | quad-16, top-21 sign-off |
| Memory BIST on the final netlist | passes, and fails on a faulty SRAM | passes; flags exactly the faulty SRAMs in each of 17 fault runs and in the bench's two failing-SRAM runs on both levels' netlists | netlist checks, `make bist-fault`, `make sram-fault-runs`, gate-level runs |
| Mutants caught, main and control draws | sign-off command's bars, release bars | partition 28 of 30, 19 of 20; top 26 of 30, 18 of 20, in sign-off and release runs | quad-16, top-21 sign-off and release |
| Line and branch coverage | sign-off command's bars | partition 100%, 98.8%; top 99.8%, 97.9% | quad-16, top-21 sign-off |

The IR limit is the specification's 2% per rail at 1.25 times the power of
the window, shared as 0.8% per level at the window's power. The power window
of each level is a drain in which that level's other links have re-armed and
capture (*Verification*, Runs).

## Status

**Release 1.2** is the commit whose README first names it. Its RTL,
constraints, flow and bench are those of commit `407ec7a`; the commits after
it change only records and documents. `make signoff`, `make release` and `make
handoff` ran from a clean checkout of `407ec7a` into an empty build folder
(`runs/release_1_2.rst`). The RTL and the layouts are those of release 1.1.

* Sign-off runs: SIGNOFF PASS at `lsm_quad` (30 checks) and at `lsm_top` (31),
  lock and record included, `signoff/pending` empty, and every project check
  of `make signoff` passing on the same layouts.
* Release bars (`make release`, same checkout): SIGNOFF PASS at `lsm_quad`
  and at `lsm_top`, `drc` and `lvs` included. The main bench now catches 28 of
  30 and 19 of 20 mutants at the partition, and 26 of 30 (bar 85%) and 18 of
  20 at the top.
* Hand-off (`make handoff`, same checkout): every view and report built; the
  views agree with flat timing on the port arcs within 10, 5 and 3 ps at the
  slow, typical and fast corners.
* The final GDS of both levels is the same byte for byte in two builds
  (sha256 `80ccf9c6` for the partition, `2ff46864` for the top).

Release 1.1 (commit `c779450`, built from `5909309`) passed the sign-off runs
but failed the top's release bar for mutants, 25 of 30 against 26, because the
failing SRAMs that catch mutant 14 stood in an extra bench, which a release
does not count. They now come from the SRAM's own simulation model, which
both configurations name (`tb/lsm_sram_model.sv`), and run in each level's
main bench (*Verification*, Failing SRAMs). Release 1.0 is commit `3526592`.
To rebuild an earlier release, check its commit out in a clone of its own
with an empty `build/`, then run `make signoff` and `make handoff`.

Closed: the specification, the review table, the RTL (eight trigger units)
and its self-checking bench with twelve runs, two of them with failing SRAMs,
constraints for the `func`, `shift` and `mbist` modes, the flow of both
levels from synthesis to routed, filled GDS with the routed stages timed on
OpenROAD's extraction one mode and corner a session, the hand-off views,
parasitics (the same extraction) and reports (`make handoff`,
`doc/integration.rst`), and the project's own checks (utilization, decap,
spares, TM2.bR, the stricter antenna deck, clocks across the levels, flat
timing, flow timing against sign-off, the scan flush of all 20 chains, the
four-state reset check, the latencies and BIST on the final netlists, BIST
with a faulty SRAM, the failing-SRAM runs on the netlists). Each own check
refuses its bad input.

The design is signed off: SIGNOFF PASS at both levels in the sign-off runs and
at the release bars, with every project check passing. No item is open.

Known difference, on the safe side: the flow's timer reads output hold and
setup against a reference register 35 to 66 ps lower than sign-off on the
readout ports (`daq_tdata[15]` at the slow corner: 0.641 ns against
0.676 ns), because it takes the reference register's clock arrival late for
hold, where sign-off's timer takes it early (`runs/flow_timing.rst`,
`tools/README.rst`). The flow therefore repairs these ports with margin to
spare, and the worst paths of every mode still agree within 2 ps.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It takes the partition through synthesis and placement, proves the placed
netlist equal to the RTL, holds the placement to the floorplan targets, runs
the early sign-off of both levels, the four-state reset check, and the bench,
coverage and mutants of the sign-off command at both levels. `.ci/run` with an
empty `HOME` on a clean checkout of commit `407ec7a` took 957 s here, within
the 20 minutes aimed at.

`make` builds both levels to their routed and filled GDS. `make signoff`
rebuilds every level from a clean checkout and runs the sign-off command and
the project's own checks. `make release` then runs the sign-off command's
release bars on both levels. `make timing-quad` and `make timing-top` time
each routed stage on OpenROAD's extraction, one mode and corner a session, and
`make flow-timing` holds them to the sign-off runs. `make sram-fault-runs` runs
the bench's failing-SRAM runs in four states on the RTL and the netlists. `make handoff` builds what chip
integration takes: the top's GDS, LEF abstract, Liberty at three corners,
standalone SDC for each mode, netlists and SPEF of both levels at each RC
corner, the partition's views, and the reports of `doc/integration.rst`. `make cell-counts` counts
placed cells. Results go to `build/`, which you can make a link to a cache
folder.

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
