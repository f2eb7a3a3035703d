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

Figures name their run (rows of `runs/runs.csv`, records in `runs/`). They
come from the closing sign-off run, `make signoff` from a clean checkout of
commit `a212207` (record `runs/closing.rst`), whose layouts are those of
runs quad-15 and top-17. SRAM timing and power rest on the kit's Liberty views
of the SRAM.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), 220 ps setup uncertainty, 5% OCV | 137.5 MHz, setup slack >= 0 | partition +0.656 ns; top +0.381 ns over every mode | quad-15, top-17 sign-off |
| Hold at slow and fast corners | >= 0 | partition +0.038 ns; top +0.104 ns | quad-15, top-17 sign-off |
| Raw word in to decoded word out | <= 5 cycles, equal on all links | 5, spread 0 (RTL and final netlists) | bench; netlist checks |
| Trigger match to freeze | <= 4 cycles, equal on all links | 4, spread 0 (RTL and final netlists) | bench; netlist checks |
| Full drain of 16 windows | about 6,200 cycles | 6,165 cycles | bench `workload` |
| Placed cells, fill, decap and ties left out | about 72,000 in all | 12,285 a partition, 22,587 of the top's own, 71,727 in all (eight trigger units) | `make cell-counts` |
| Partition outline | 52% utilization, die <= 695,300 um2 | 52.0% routed; 1,242.72 x 559.44 um (695,227 um2) | quad-15 |
| Top outline | die <= 4,235,000 um2 | 1,512.96 x 2,793.42 um (4,226,333 um2) | top-17 |
| Channels between partitions | <= 40 um | 22.68 um | top floorplan |
| Static IR drop per rail, per level | 0.8% at the power window | partition 0.225% VDD, 0.065% VSS (46.5 mW); top 0.432% VDD, 0.484% VSS (204.7 mW) | quad-15, top-17 sign-off |
| Antenna violations | 0 | 0 at both levels; the stricter deck on the merged GDS finds no marker | quad-15, top-17 |
| Decap share of filler area | >= 60% | partition 89.9%; top 96.5% | quad-15, top-17 |
| Spare cells | 1.5% of instances, <= 150 um | partition 1.54%, 122.7 um; top 1.62%, 146.0 um | quad-15, top-17 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | narrowest gap 6.00 um | top checks |
| DRC and LVS, final filled GDS | clean, no waiver | clean at both levels, density rules included at the top | quad-15, top-17 sign-off |
| Memory BIST on the final netlist | passes, and fails on a faulty SRAM | passes; flags exactly the faulty SRAM in each of 16 fault runs | netlist checks, `make bist-fault` |

The IR limit is the specification's 2% per rail at 1.25 times the power of
the window, shared as 0.8% per level at the window's power. The power window
of each level is a drain in which that level's other links have re-armed and
capture (*Verification*, Runs).

## Status

The sign-off command gives SIGNOFF PASS at `lsm_quad` and at `lsm_top` in the
closing run, `make signoff` from a clean checkout of commit `a212207`, and
`signoff/pending` is empty. That run then stopped at the four-state reset
check of the partition's RTL: every control output was known after every
reset, but the SRAM wrapper's immediate assertion read the unknown start
state at the first clock edge. The bench of that check now holds the design's
assertions off until the first reset (commit `4dc579c`, a testbench change
that neither sign-off run reads), and the remaining project checks then passed
in the same checkout (`runs/closing.rst`). A single `make signoff` that passes
from end to end on one commit is still to be run, so the design is not yet
signed off by the project's own rule.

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

* Release 1.0 is not made. `signoff run --release` gave SIGNOFF PASS on the
  partition. On the top it was still running when this was written, and had
  failed `lvs` (the release wants the partition shown clean by a SPICE netlist
  or by its own signed-off GDS) and `drc` (5,630 markers of M5Fil.c, filler to
  Metal5 under 0.42 um, and 12,288 of metal1_pin_Offgrid, which the sign-off
  runs do not judge). The release also leaves out the extra faulty-SRAM runs,
  without which the top's mutants read 25 of 30 against 26. The repeat of
  `make signoff` and `make handoff` from a clean checkout of a release commit
  was not run.
* The partition's own sign-off configuration has no faulty-SRAM run, so a
  mutant of a BIST fail flag's clear survives in its draw (27 of 30 pass
  without it).
* CI takes about 25 minutes by its parts, over the 20 aimed at.


## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It takes the partition through synthesis and placement, proves the placed
netlist equal to the RTL, holds the placement to the floorplan targets, runs
the early sign-off of both levels, the four-state reset check, and the bench,
coverage and mutants of the sign-off command at both levels. Measured apart,
the flow through placement takes about 3 minutes, the partition's bench,
coverage and mutants about 3 and the top's about 17 with the extra
faulty-SRAM runs, so CI takes about 25 minutes against the 20 aimed at.

`make` builds both levels to their routed and filled GDS. `make signoff`
rebuilds every level from a clean checkout and runs the sign-off command and
the project's own checks. `make handoff` builds what chip integration takes:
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
