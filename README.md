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

Figures name their run (rows of `runs/runs.csv`, records in `runs/`). The
partition's come from `make signoff` from a clean checkout of commit
`3e993c5` (layout of run quad-15, unchanged since), the top's from the
sign-off run of run top-20 in the project's tree at commit `be28b83`, recorded
in `runs/signoff.csv` (record `runs/release.rst`); `make signoff` from a clean
checkout of the release commit `3526592` made them all again. SRAM timing and power rest
on the kit's Liberty views of the SRAM.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), 220 ps setup uncertainty, 5% OCV | 137.5 MHz, setup slack >= 0 | partition +0.656 ns; top +0.520 ns over every mode | quad-15, top-20 sign-off |
| Hold at slow and fast corners | >= 0 | partition +0.038 ns; top +0.110 ns | quad-15, top-20 sign-off |
| Flat timing across both levels, every mode | setup and hold >= 0 | setup +0.835 ns, hold +0.086 ns | top-20 checks |
| Raw word in to decoded word out | <= 5 cycles, equal on all links | 5, spread 0 (RTL and final netlists) | bench; netlist checks |
| Trigger match to freeze | <= 4 cycles, equal on all links | 4, spread 0 (RTL and final netlists) | bench; netlist checks |
| Full drain of 16 windows | about 6,200 cycles | 6,165 cycles | bench `workload` |
| Placed cells, fill, decap and ties left out | about 72,000 in all | 12,285 a partition, 21,513 of the top's own, 70,653 in all (eight trigger units) | `make cell-counts`, quad-15, top-20 |
| Partition outline | 52% utilization, die <= 695,300 um2 | 52.0% routed; 1,242.72 x 559.44 um (695,227 um2) | quad-15 |
| Top outline | die <= 4,235,000 um2 | 1,512.96 x 2,793.42 um (4,226,333 um2) | top-20 |
| Channels between partitions | <= 40 um | 22.68 um | top floorplan |
| Static IR drop per rail, per level | 0.8% at the power window | partition 0.225% VDD, 0.065% VSS (46.5 mW); top 0.428% VDD, 0.483% VSS (204.7 mW) | quad-15, top-20 sign-off |
| Antenna violations | 0 | 0 at both levels; the stricter deck on the merged GDS finds no marker | quad-15, top-20 |
| Decap share of filler area | >= 60% | partition 89.9%; top 96.8% | quad-15, top-20 |
| Spare cells | 1.5% of instances, <= 150 um | partition 1.54%, 122.7 um; top 1.70%, 146.0 um | quad-15, top-20 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | narrowest gap 6.00 um | top-20 checks |
| DRC and LVS, final filled GDS | clean, no waiver | clean at both levels, density rules included at the top | quad-15, top-20 sign-off |
| Memory BIST on the final netlist | passes, and fails on a faulty SRAM | passes; flags exactly the faulty SRAM in each of 16 fault runs | netlist checks, `make bist-fault` |
| Mutants caught, main and control draws | sign-off command's bars | partition 27 of 30, 18 of 20; top 26 of 30, 18 of 20 (25 of 30 by the main bench alone) | quad-15, top-20 sign-off |
| Line and branch coverage | sign-off command's bars | partition 99.3%, 97.5%; top 99.8%, 97.9% | quad-15, top-20 sign-off |

The IR limit is the specification's 2% per rail at 1.25 times the power of
the window, shared as 0.8% per level at the window's power. The power window
of each level is a drain in which that level's other links have re-armed and
capture (*Verification*, Runs).

## Status

**Release 1.0** is commit `3526592`. Its RTL, constraints and flow are those
of commit `be28b83`; the commits after it change only records and documents.
`make signoff` and `make handoff` from a clean checkout of `3526592` passed and
reproduced every figure of this README (`runs/release.rst`).

* Sign-off runs: SIGNOFF PASS at `lsm_quad` (clean checkout of `3e993c5`,
  30 passed, the lock check included) and at `lsm_top` (run top-20 in the
  project's tree, 30 passed), `signoff/pending` empty, and every project check
  of `make signoff` passing on the same layouts (`runs/release.rst`).
* Release bars (`signoff run --release`, in the project's tree on the same
  layouts): SIGNOFF PASS on `lsm_quad`, 30 passed. SIGNOFF FAIL on
  `lsm_top`: 30 checks passed, `drc` and `lvs` among them with the partition
  judged by its own signed-off GDS, and `mutants` failed. The main bench alone
  catches 25 of the 30 mutants of the main draw (83.3%), against the release
  bar of 85%.

The design is therefore not signed off at the release bars. The mutant that
is short is the BIST fail flags cleared throughout a run instead of at its
start (`lsm_quad_bist`), which shows only with a failing SRAM. The top's extra
faulty-SRAM runs catch it, and the sign-off runs count them, but a release
counts the main bench alone, and no port can make the kit's SRAM model fail.
The other four survivors change no port (*Verification*, Mutants).

Closed: the specification, the review table, the RTL (eight trigger units)
and its self-checking bench with its ten runs and the extra faulty-SRAM runs,
constraints for the `func`, `shift` and `mbist` modes, the flow of both levels
from synthesis to routed, filled GDS, the hand-off views and reports
(`make handoff`, `doc/integration.rst`), and the project's own checks
(utilization, decap, spares, TM2.bR, the stricter antenna deck, clocks across
the levels, flat timing, the scan flush of all 20 chains, the four-state reset
check, the latencies and BIST on the final netlists, BIST with a faulty SRAM).
Each own check refuses its bad input.

Open:

* The top's release bar for mutants, above: 25 of 30 against 26.
* The flow's timing reports after routing read the slow corner's clock
  latency at the spine as about 1.07 ns, where sign-off and flat timing read
  1.7 to 1.95 ns, since the routed stages time every mode and corner in one
  session. Setup at the top is judged by the sign-off run and the flat check,
  not by the flow's post-route figures.
* The partition's own sign-off configuration has no faulty-SRAM run, so a
  mutant of a BIST fail flag's clear survives in its draw (27 of 30 pass
  without it).

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It takes the partition through synthesis and placement, proves the placed
netlist equal to the RTL, holds the placement to the floorplan targets, runs
the early sign-off of both levels, the four-state reset check, and the bench,
coverage and mutants of the sign-off command at both levels. CI took 883 s on
commit `e33cade`, within the 20 minutes aimed at.

`make` builds both levels to their routed and filled GDS. `make signoff`
rebuilds every level from a clean checkout and runs the sign-off command and
the project's own checks. `make release` then runs the sign-off command's
release bars on both levels. `make handoff` builds what chip integration takes:
the top's GDS, LEF abstract, Liberty at three corners, standalone SDC for each
mode, netlists and SPEF of both levels at each RC corner, the partition's
views, and the reports of `doc/integration.rst`. `make cell-counts` counts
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
