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
come from the layouts built at commit `0848e0e`, on the RTL frozen at commit
`1e35479`; the bench figures from commit `80068ad`. SRAM timing and power rest
on the kit's Liberty views of the SRAM.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), 220 ps setup uncertainty, 5% OCV | 137.5 MHz, setup slack >= 0 | partition +0.654 ns; top +0.632 ns over every mode; flat over both levels +0.922 ns | quad-14, top-16 sign-off; flat check |
| Hold at slow and fast corners | >= 0 | partition +0.045 ns; top +0.091 ns | quad-14, top-16 sign-off |
| Raw word in to decoded word out | <= 5 cycles, equal on all links | 5, spread 0 (RTL and final netlists) | bench; netlist checks |
| Trigger match to freeze | <= 4 cycles, equal on all links | 4, spread 0 (RTL and final netlists) | bench; netlist checks |
| Full drain of 16 windows | about 6,200 cycles | 6,165 cycles | bench `workload` |
| Partition utilization | 52% | 50.0% (routed) | quad-14 |
| Channels between partitions | <= 40 um | 22.68 um | top floorplan |
| Static IR drop per rail, per level | 0.8% at workload power | partition 0.078%; top 0.391% VDD, 0.472% VSS (187.9 mW) | quad-14, top-16 sign-off |
| Antenna violations | 0 | 0 at both levels; the stricter deck on the merged GDS finds no marker | quad-14, top-16 |
| Decap share of filler area | >= 60% | partition 91.0%; top 97.4% | quad-14, top-15 |
| Spare cells | 1.5% of instances, <= 150 um | partition 1.56%, 125.1 um; top 1.78%, 145.3 um | quad-14, top-16 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | narrowest gap 6.00 um | top checks |
| Metal density, merged GDS | the kit's density rules | met with the top's fill (Metal2 and Metal3 above 35%, TopMetal2 66%) | top checks |
| DRC and LVS, final filled GDS | clean, no waiver | clean at both levels, density rules included at the top | quad-14, top-16 sign-off |
| Memory BIST on the final netlist | passes | passes | netlist checks |
| Cells | about 15,000 per partition, 12,000 own top | 9,378 per partition; 12,309 own top with five trigger units | synthesis |

## Status

The design is not signed off.

Both levels' full sign-off runs end SIGNOFF OPEN: every layout, timing, DRC
and LVS check passes, and what fails stands in the pending list below.

Closed: the specification, the review table, the RTL and its self-checking
bench (ten runs, all passing, coverage at 90% in CI), constraints for the
`func`, `shift` and `mbist` modes, and the flow of both levels from synthesis
to routed, filled GDS with the partition's views, the merged top GDS, final
netlists and SPEF. The project's own checks
(utilization, decap, spares, TM2.bR, the stricter antenna deck, clocks across
the levels, flat timing, the scan flush of all 20 chains, the four-state reset
check, the latencies and BIST on the final netlists, BIST with a faulty SRAM)
pass, and each refuses its bad input. The bench passes on the synthesized and
final netlists of both levels from three random starts and all ones, since it
now applies a power-on reset (*Verification*, Gate-level runs).

Open, each listed in `signoff/pending` with its figure:

* Mutants: the bench catches 24 of 30 drawn at the top and 25 of 30 in the
  partition, against 26. The survivors change nothing at the ports, and the
  command's proof that would set them aside runs out of memory on this
  design.
* The partition's `rtl` check: the command's RTL reader runs out of memory
  (tool fault). The equivalence checker proves the routed netlist equal to
  the RTL in its place (`make equiv-final-quad`).
* The top's `levels` check stays open while the partition's run is OPEN.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It takes the partition through synthesis and placement, proves the placed
netlist equal to the RTL, holds the placement to the floorplan targets, runs
the early sign-off of both levels, the four-state reset check, and the bench,
coverage and mutants of the sign-off command.

`make` builds both levels to their routed and filled GDS and the hand-off
views (`make handoff-quad`, `make finish-top`). `make signoff` rebuilds every
level from a clean checkout and runs the sign-off command and the project's own
checks. Results go to `build/`, which you can make a link to a cache folder.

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
