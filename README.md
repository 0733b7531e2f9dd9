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

The picture is the finished 83.3 MHz base of release 1.6, before the
core's stall mend, coloured by module, spare cells in black (release run
`rel-11`; `rel-14` rebuilt it identically). `runs/innsbruck_me_100_final.png`
shows the 100 MHz base of `rel-14`.

## Targets and results

The RTL in this tree includes the core's stall behind a held S1 read
(specification sections 3.1 and 6), which release 1.6 lacked. Run
`rel-18` (commit `f3dadf2`) laid it out anew on every level but C+F; its
record is `runs/stall-mend.rst`, and `runs/runs.csv` lists every run.

| Target | Specification | B | C | B+F | C+F | B100 | C100 | Status |
|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | FAIL | FAIL | FAIL | not built | FAIL | FAIL | open |
| Die area | at most 2,790,000 um2 | 3,465,600 um2, 24% over | B's | B's | | B's | B's | open |
| Setup at ss, func | at least +0.10 ns | +0.297 | +0.291 | +0.297 | | -0.321 | -0.418 | open (100 MHz) |
| Hold at ff | no violation | +0.071 | +0.071 | +0.071 | | +0.049 | +0.050 | met |
| Clock slew at tt | at most 150 ps | 150.8 | 150.8 | 150.8 | | 191.6 | 191.6 | open |
| Data slews, ss | at most 1.5 ns | met | met | met | | 3 over | 4 over | open (100 MHz) |
| Core reset assertion, ss (ns) | no negative slack | +1.368 | +1.340 | +1.369 | | -0.198 | -0.296 | open (100 MHz) |
| Port-register skew, ss | 2.00% of the period | 1.38% | 1.22% | 1.38% | | 1.41% | 1.39% | met |
| `clk` tree buffers | 1,000 | 1,098 | 1,098 | 1,098 | | 1,111 | 1,111 | open |
| Workload power, typical corner | at most 118.0 mW | 101.53 mW | 101.71 | 101.53 | | 112.13 | 112.35 | met |
| Search of one block, PARAM1 set / 0 | at most 1,100 cycles | 677 / 676 | 677 / 676; 906 at depth 32 | as B | as C | as B | as C | met |
| IR drop, DRC, LVS, antennas | 3%, clean | 0.26%, clean | 0.26%, clean | as B | | 0.33%, clean | 0.33%, clean | met |
| Change order: cells added or moved | at most 400 | | 271 | | | | 285 | met |
| STATUS fix: metal only | no cell changed | | | 0 changed | no fix found | | | open (C+F) |
| Netlist against RTL | proved equal | equal | equal | equal | | equal | equal | met |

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

No level is signed off. Release 1.6 passed every sign-off check but the
die-area goal, which stays open (`signoff/pending`, `runs/outline.rst`),
but it predates the stall mend. On the mended layouts of `rel-18`:

* Every 83.3 MHz level misses the clock slew of bank 3's capture leaf at
  the typical corner by 0.76 ps on 12 pins; the `clk` tree has 1,098
  buffers against 1,000; the base's pin-cell trunk net runs along the
  north read-bus strip (floorplan check).
* No metal-only STATUS fix within two spare cells was found on the change
  order's new layout, so C+F was not built.
* The 100 MHz levels miss setup, clock and data slews and the reset
  assertion, and the floorplan check fails on the base's scan-chain walk.
* The directed cases `held_sad` and `held_sad_effects` pass; `make
  held-mutants` fails on one equivalent mutant, listed as a survivor.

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
| (mend) | `f3dadf2` | `rel-18` | not a release: stall mend laid out, sign-off fails ([record](runs/stall-mend.rst)) |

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
