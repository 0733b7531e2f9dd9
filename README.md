# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder in
sky130hd. An RV32I pipeline runs the search program, and a fused operation
reads a 256-bit reference row, aligns it and feeds ten SAD lanes. A tracker
keeps the lowest cost and its motion vector, and one result word per block
leaves on the result port. The block holds ten SRAM macros and 25,500 to
28,100 standard cells on a 2280 x 1520 um die, with 76 spare clusters and
164 clock gates. It comes in two speed grades on the same die, macros, pins,
grid and clock structure: 83.3 MHz (12.0 ns) in four revisions (the base B,
the change order C with a programmable window depth, RING_DEPTH, and each
with the metal-only STATUS fix, B+F and C+F), and 100 MHz (10.0 ns) in two
(B100 and C100).

![Finished layout](runs/innsbruck_me_final.png)

The picture is the finished 83.3 MHz base, coloured by module, spare cells
in black (release run `rel-11`; `rel-14` rebuilt it identically).
`runs/innsbruck_me_100_final.png` shows the 100 MHz base of `rel-14`.

## Targets and results

Release run `rel-14` (commit `9cdf230`; the change orders' scan-shift run
repeated at `903f276`) measured all six levels; `runs/runs.csv` lists every
run. The 83.3 MHz revisions equal release 1.5's `rel-11` figure for
figure.

| Target | Specification | B | C | B+F | C+F | B100 | C100 | Status |
|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN | OPEN | OPEN | OPEN | OPEN | OPEN | open (die area) |
| Die area | at most 2,790,000 um2 | 3,465,600 um2, 24% over | B's | B's | C's | B's | B's | open |
| Setup at ss, func | at least +0.10 ns | +0.341 | +0.339 | +0.341 | +0.339 | +0.232 | +0.155 | met |
| Hold at ff | no violation | +0.075 | +0.074 | +0.075 | +0.074 | +0.071 | +0.071 | met |
| Core reset assertion, ss / ff (ns) | no negative slack | +0.899 / +0.360 | +0.871 / +0.360 | as B | as C | +0.527 / +0.354 | +0.510 / +0.354 | met |
| Port-register skew, ss | 2.00% of the period | 1.33% | 1.24% | 1.33% | 1.24% | 1.59% | 1.59% | met |
| `clk` tree: mean insertion at ss, buffers | 3.5 ns, 1,000 | 3.03 ns, 970 | 3.04 ns, 970 | as B | as C | 3.18 ns, 1,208 | 3.18 ns, 1,208 | open (B100, C100) |
| Workload power, typical corner | at most 118.0 mW | 100.72 mW | 100.88 | 100.72 | 100.88 | 110.35 | 110.59 | met |
| Search of one block, PARAM1 set / 0 | at most 1,100 cycles | 677 / 676 | 677 / 676; 906 at depth 32 | as B | as C | as B | as C | met |
| IR drop, DRC, LVS, antennas | 3%, clean | 0.27%, clean | 0.27%, clean | as B | as C | 0.32%, clean | 0.32%, clean | met |
| Change order: cells added or moved | at most 400 | | 265 | | | | 297 | met |
| STATUS fix: metal only | no cell changed | | | 0 changed | 0 changed | | | met |
| Netlist against RTL | proved equal | equal | equal | equal | equal | equal | equal | met |
| Coverage; mutants | 90%; 85% and 70% | met | met | met | met | met | met | met |
| Own tests and checks | all pass | all pass | all pass | all pass | all pass | clock tree and trunk wires fail | clock tree fails | open (B100, C100) |

Power rests on typical-only SRAM views and is an estimate. Every figure
is sign-off's except the reset, skew and tree rows, which are own checks,
and the search row. That row gives the cycles between result words of
`sw/search.hex` in simulation, with every block loaded in time and
`res_ready` at 1. Sign-off's `bench_search_cycles` is the longest interval
of the testbench's workload, which also counts a cycle in which a word
waits on the result port (678 at 12.0 ns, 677 at 10.0 ns). At depth 32
the next block's rows load only after `me.best`, and the longest interval
there, 906, includes the wait for them.

## Status

No level is signed off. Each passes every check of the sign-off command
but the die-area goal, which stays open (`signoff/pending`): routing
capacity on met1 to met4 outside the macros bounds the outline
(specification section 10.3, `runs/outline.rst`). The 83.3 MHz revisions
pass every own check of `make signoff`.

Open on the 100 MHz grade:

* The clock tree check fails on both levels: 1,208 `clk` buffers and
  inverters against 1,000 (mean insertion 3.18 ns, within 3.5). At 10.0 ns
  the vector register file is placed by bit, and the leaves below its
  gates take about 530 buffers instead of 308; three attempts left the
  count where it was (`signoff/pending`, specification section 13.4).
* The floorplan check fails on the base: two routed clock trunk nets enter
  the 5 um margins of the north read-bus strip and of two spare clusters
  in the congested datapath. Guides from a route of the trunk alone
  passed it on a trial after the release; the flow has them as the option
  `route(trunk_alone)`, off until a release run of the grade takes it.
* Each check's damaged-copy run then fails for that second reason too;
  both are listed as misses, not changed.

Known weaknesses of every level are listed in section 11 of
`runs/release-1.6.rst`.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `ac690ed` | `rel-1` | both revisions OPEN, die-area goal ([record](runs/release-1.0.rst)) |
| 1.1 | `66edf1c` | `rel-2` | both revisions OPEN, die-area goal ([record](runs/release-1.1.rst)) |
| 1.2 | `40ccce6` | `rel-3` | four revisions OPEN, die-area goal ([record](runs/release-1.2.rst)) |
| 1.3 | `8dc6258` | `rel-5` | four revisions OPEN, die-area goal; reset assertion and C's port skew open ([record](runs/release-1.3.rst)) |
| 1.4 | `30b0bd4` | `rel-8` | four revisions OPEN, die-area goal ([record](runs/release-1.4.rst)) |
| 1.5 | `0558436` | `rel-11` | four revisions OPEN, die-area goal; clock tree check passes ([record](runs/release-1.5.rst)) |
| 1.6 | `9cdf230` | `rel-14` | six levels OPEN, die-area goal; 100 MHz grade added, its clock tree and trunk-wire checks open ([record](runs/release-1.6.rst)) |

## Building and testing

The test command, which CI (`.ci/run`) runs, is

    signoff run signoff/innsbruck_me.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

`make signoff` rebuilds all six levels from the RTL to GDS and runs the
sign-off command and the own checks on each; `make signoff-83` and
`make signoff-100` take one grade. `GRADE=100` selects the 100 MHz grade in
any target (`make views GRADE=100 REV=100`). Stages run again only when the
content of their inputs changes, and `build/` is never committed. The own
checks include `check-reset-timing`, `skew-check`, `check-clock-tree`,
`scan-shift`, `reset-x`, `power-intent`, `reset-tests`, `power-mutants`,
`check-floorplan`, `pin-check`, `eco-check`, `metal-check` and `rclk-walk`, most with a
damaged input that must fail (the `-bad` targets). The make includes in
`tools/` hold the targets, and `tools/README.rst` gives the tool behind
each step.

## Tools

* `signoff`, the sign-off command, whose verdict alone signs the block off;
* the synthesis, layout, simulation and equivalence tools, with their
  versions and steps in [tools/README.rst](tools/README.rst);
* OpenROAD, OpenSTA and KLayout for the checks, views and pictures;
* the sky130 PDK under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`;
* Debian's `binutils-riscv64-unknown-elf`, which `.ci/run` installs.

## Documents

* [doc/specification.rst](doc/specification.rst): the design, section 13
  for the 100 MHz grade
* [doc/interface.rst](doc/interface.rst): ports and registers
* [doc/integration.rst](doc/integration.rst): integration notes and views
  of both grades
* [doc/design_review.rst](doc/design_review.rst): findings and their
  covering runs
* [eco/](eco/): the change order's and the STATUS fix's patches
* [runs/](runs/): the table of runs and a record of each that decided
  something

The reference for the fused operation is "A DSP Architecture for Motion
Estimation Accelerating" (sections 3 and 4).
