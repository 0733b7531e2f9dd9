# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder in
sky130hd. An RV32I pipeline runs the search program, and a fused operation
reads a 256-bit reference row, aligns it and feeds ten SAD lanes. A tracker
keeps the lowest cost and its motion vector, and one result word per block
leaves on the result port. The block holds ten SRAM macros and 25,200 to
28,400 synthesized cells on a 2280 x 1520 um die, with 76 spare clusters and
164 clock gates. It comes in two speed grades on the same die, macros, pins,
grid and clock structure: 83.3 MHz (12.0 ns) in four revisions (the base B,
the change order C with a programmable window depth, RING_DEPTH, and each
with the metal-only STATUS fix, B+F and C+F), and 100 MHz (10.0 ns) in two
(B100 and C100).

![Finished layout](runs/innsbruck_me_final.png)

The picture is the finished 83.3 MHz base of run `rel-29`, equal to
rel-31's, coloured by module, spare cells in black;
`runs/innsbruck_me_100_final.png` shows the 100 MHz base of run `rel-31`.

## Targets and results

The RTL includes the core's stall behind a held S1 read and the EBREAK's
wait for older `me.sad` (specification sections 3.1, 4.1 and 6), which
release 1.6 lacked. Run `rel-31` laid out all six levels at commit
`43f81d2` in clean clones with the locked files beside them; its 83.3 MHz
layouts equal those of `rel-29` and `rel-30` byte for byte. C100 was laid
out again in rel-31's clone at `ddf9540`. The record is
`runs/ebreak-mend.rst`; `runs/runs.csv` lists runs.

| Target | Specification | B | C | B+F | C+F | B100 | C100 | Status |
|---|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN | OPEN | OPEN | OPEN | OPEN | OPEN | open |
| Die area | at most 2,790,000 um2 | 3,465,600 um2, 24% over | B's | B's | B's | B's | B's | open |
| Setup at ss, func | at least +0.10 ns | +0.325 | +0.324 | +0.325 | +0.324 | +0.144 | +0.144 | met |
| Hold at ff | no violation | +0.075 | +0.075 | +0.075 | +0.075 | +0.125 | +0.125 | met |
| Clock slew at tt | at most 150 ps | 121.9 | 121.9 | 121.9 | 121.9 | 124.7 | 124.8 | met |
| Data slews, all corners | at most 1.5 ns | met | met | met | met | met | met | met |
| Core reset assertion, ss (ns) | no negative slack | +0.775 | +0.757 | +0.775 | +0.757 | +0.660 | +0.607 | met |
| Port-register skew, ss | 2.00% of the period | 1.57% | 1.43% | 1.57% | 1.43% | 1.80% | 1.67% | met |
| Macro clock pins, ss | 3% of the period | 1.43% | | | | 1.71% | | met |
| `clk` tree buffers | 1,000 | 942 | 942 | 942 | 942 | 1,182 | 1,182 | open (100 MHz) |
| Workload power, typical corner | at most 118.0 mW | 98.57 mW | 98.74 | 98.57 | 98.74 | 111.49 | 111.80 | met |
| Search of one block | at most 1,100 cycles | 678 | 678; 906 at depth 32 | 678 | as C | 677 | 677; 906 at depth 32 | met |
| IR drop, DRC, LVS, antennas | 3%, clean | 0.26%, clean | as B | as B | as B | 0.32%, clean | 0.32%, clean | met |
| Change order: cells added or moved | at most 400 | | 249 | | | | 383 | met |
| STATUS fix: metal only | no cell changed | | | 0 changed | 0 changed | | | met |
| Netlist against RTL | proved equal | equal | equal | equal | equal | equal | equal | met |

Power rests on typical-only SRAM views and is an estimate. Every figure
is sign-off's except the reset, skew, macro pin and tree rows, which are
own checks. The search row is sign-off's `bench_search_cycles`, the
longest interval between result words of the testbench's workload. The
macro pin row gives the bases' worst pins from rel-30's (83.3 MHz) and
rel-31's (100 MHz) skew checks.

## Status

No level is signed off. All six give SIGNOFF OPEN, the die-area goal
alone open (`signoff/pending`, `runs/outline.rst`), and the release bars
fail on that goal alone, as in every release. Open:

* 100 MHz: the `clk` tree holds 1,182 buffers and inverters against
  1,000 (release 1.6: 1,208), since the placement spreads the vector
  register file's gated quarters; the pin cell's trunk net runs along the
  north read-bus strip (`check-floorplan` fails), as in release 1.6.
* C100: the reserve clock leaf carries five new flops and reads 0.192 ns
  of slew at ss against the change order's own leaf bound of 0.18 ns
  (`eco-check` fails; sign-off's 150 ps at tt passes). Lowering the bound
  cost the setup target, and was reverted (`ddf9540`).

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
| (mend) | `43f81d2`, `ddf9540` | `rel-31` | not a release: six levels OPEN, die-area goal; the 100 MHz tree, a trunk net and a new-flop leaf open ([record](runs/ebreak-mend.rst)) |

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
