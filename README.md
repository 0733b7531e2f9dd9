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

The picture is the finished 83.3 MHz base of run `rel-29`, coloured by
module, spare cells in black; `runs/innsbruck_me_100_final.png` shows the
100 MHz base of the same run.

## Targets and results

The RTL includes the core's stall behind a held S1 read and the EBREAK's
wait for older `me.sad` (specification sections 3.1, 4.1 and 6), which
release 1.6 lacked. Run `rel-29` (commit `538f4ce`) laid out all levels in
clean clones with the locked files beside them, and `rel-30`
(`bff93ca`) repeated it byte for byte; C+F was built in rel-30's clone at
`3787173`. The record is
`runs/ebreak-mend.rst`; `runs/runs.csv` lists runs.

| Target | Specification | B | C | B+F | C+F | B100 | C100 | Status |
|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN | OPEN | OPEN | OPEN | OPEN | OPEN | open |
| Die area | at most 2,790,000 um2 | 3,465,600 um2, 24% over | B's | B's | B's | B's | B's | open |
| Setup at ss, func | at least +0.10 ns | +0.325 | +0.324 | +0.325 | +0.324 | +0.118 | +0.073 | open (C100) |
| Hold at ff | no violation | +0.075 | +0.075 | +0.075 | +0.075 | +0.089 | +0.089 | met |
| Clock slew at tt | at most 150 ps | 121.9 | 121.9 | 121.9 | 121.9 | 124.6 | 128.3 | met |
| Data slews, all corners | at most 1.5 ns | met | met | met | met | met | met | met |
| Core reset assertion, ss (ns) | no negative slack | +0.775 | +0.757 | +0.775 | +0.757 | +0.582 | +0.524 | met |
| Port-register skew, ss | 2.00% of the period | 1.57% | 1.43% | 1.57% | 1.43% | 1.68% | 1.55% | met |
| Macro clock pins, ss | 3% of the period | 1.43% | | | | 3.36% (bank 2) | | open (100 MHz) |
| `clk` tree buffers | 1,000 | 942 | 942 | 942 | 942 | 1,188 | 1,188 | open (100 MHz) |
| Workload power, typical corner | at most 118.0 mW | 98.57 mW | 98.74 | 98.57 | 98.74 | 111.24 | 111.52 | met |
| Search of one block | at most 1,100 cycles | 678 | 678; 906 at depth 32 | 678 | as C | 677 | 677 | met |
| IR drop, DRC, LVS, antennas | 3%, clean | 0.26%, clean | as B | as B | as B | 0.32%, clean | as B100 | met |
| Change order: cells added or moved | at most 400 | | 249 | | | | 362 | met |
| STATUS fix: metal only | no cell changed | | | 0 changed | 0 changed | | | met |
| Netlist against RTL | proved equal | equal | equal | equal | equal | equal | equal | met |

Power rests on typical-only SRAM views and is an estimate. Every figure
is sign-off's except the reset, skew, macro pin and tree rows, which are
own checks. The search row is sign-off's `bench_search_cycles`, the
longest interval between result words of the testbench's workload. The
macro pin row gives the bases' worst pins from rel-30's skew check.

## Status

No level is signed off. All six give SIGNOFF OPEN, the die-area goal
alone open (`signoff/pending`, `runs/outline.rst`), as in
release 1.6. Open:

* 100 MHz: C100 keeps +0.073 ns of setup against +0.10 ns; bank 2's
  port 1 clock pin stands 335.5 ps before the register mean (3% is
  300 ps); the `clk` tree holds 1,188 buffers and inverters against
  1,000; the trunk nets run along the north read-bus strip, as in
  release 1.6.
* `make views` was not run on these layouts; the integration notes give
  the figures of rel-23 and rel-27. The release bars, run on the 83.3 MHz
  levels only, fail on the die-area goal alone.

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
| (mend) | `a4217d1`, `06a36ca` | `rel-23`, `rel-28` | not a release: stall mend laid out, six levels OPEN, die-area goal; tree count, C100 setup target and a macro pin open ([record](runs/stall-mend.rst)) |
| (mend) | `538f4ce`, `3787173` | `rel-29`, `rel-30` | not a release: EBREAK wait laid out, six levels OPEN, die-area goal; C100 setup, a macro pin and the 100 MHz tree open ([record](runs/ebreak-mend.rst)) |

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
each step. CI repeats a sign-off run once where the command could not
start one of its own bench scripts ("Text file busy", a race inside the
command seen once in three runs); any other failure stops it.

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
