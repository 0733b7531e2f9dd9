# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder, in
sky130hd at 83.3 MHz (12.0 ns). An RV32I pipeline runs the search program,
and a fused operation reads a 256-bit reference row, aligns it and feeds ten
SAD lanes. A tracker keeps the lowest cost and its motion vector, and one
result word per block leaves on the result port. The block holds ten SRAM
macros and about 25,500 standard cells on a 2280 x 1520 um die, with 76
clusters of spare cells. 164 clock gates hold the workload to 100.7 mW.
The core domain takes its reset synchronously. Four revisions are
delivered: the base, the change order (a programmable window depth,
RING_DEPTH), and each with the metal-only STATUS fix.

![Finished layout](runs/innsbruck_me_final.png)

The picture is the finished base of release run `rel-11` (commit `0558436`),
coloured by module, spare cells in black.

## Targets and results

Release run `rel-11` (commit `0558436`) measured the four revisions: the
base (B), the change order (C) and each with the STATUS fix (B+F, C+F).
`runs/runs.csv` lists every run.

| Target | Specification | B | C | B+F | C+F | Status |
|---|---|---|---|---|---|---|
| Sign-off, both modes | SIGNOFF PASS | OPEN, 27 passed | OPEN, 28 passed | OPEN, 28 passed | OPEN, 28 passed | open (die area) |
| Die area | at most 2,790,000 um2 | 3,465,600 um2, 24% over | B's | B's | C's | open |
| Starting utilization | 46% at 3:2 | 21.9% | B's | B's | C's | open |
| Workload power, typical corner | at most 118.0 mW | 100.72 mW (estimate: typical-only SRAM views) | 100.88 | 100.72 | 100.88 | met |
| Setup at ss, func | at least +0.10 ns | +0.341 ns | +0.339 | +0.341 | +0.339 | met |
| Hold at ff | no violation | +0.075 ns | +0.074 | +0.075 | +0.074 | met |
| Core reset assertion, own check | no negative slack, ss setup and ff hold | +0.899 / +0.360 ns | +0.871 / +0.360 | +0.899 / +0.360 | +0.871 / +0.360 | met |
| Port-register skew, own check | 2.00% of the period | 1.33% (159.1 ps) | 1.24% | 1.33% | 1.24% | met |
| `clk` tree, own check | mean insertion at ss at most 3.5 ns, at most 1,000 buffers | 3.03 ns, 970 | 3.04 ns, 970 | as B | as C | met |
| Search of one block | at most 1,100 cycles | 678 | 678; 906 at depth 32 | 678 | as C | met |
| Clock gates | each macro port and register group | 164 | 164 | 164 | 164 | met |
| IR drop, DRC, LVS, antennas | 3%, clean | 0.27%, clean | 0.27%, clean | 0.27%, clean | 0.27%, clean | met |
| Cells | about 38,000 | 25,546 synthesized, 991 spare | 25,353 | B's | C's | met |
| Change order: cells added or moved | at most 400 | | 265 | | | met |
| STATUS fix: metal only | no cell changed | | | 0 cells changed, 4 nets rerouted, 1 spare buffer | 0 cells changed, 6 nets rerouted, 1 spare inverter | met |
| Netlist against RTL | proved equal | equal | equal | equal | equal | met |
| Coverage, lines and branches | 90% | 99.3%, 97.7% | 99.5%, 98.7% | 99.3%, 97.7% | 99.5%, 98.7% | met |
| Mutants, all and control | 85% and 70% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | met |
| Own tests and checks | all pass | all pass | all pass | all pass | all pass | met |

## Status

No revision is signed off. Each passes every check of the sign-off command
and every own check that `make signoff` runs, and the die-area goal stays
open (`signoff/pending`): routing capacity on met1 to met4 outside the
macros bounds the outline (specification section 10.3, `runs/outline.rst`).

Release 1.5 designs the `clk` tree from the floorplan (specification
section 12): 970 buffers (2,236 in release 1.4), mean insertion 3.03 ns
at ss (4.54), clock power 8.07 mW (10.06), overflow 1,921 tracks (2,371),
with setup down from +0.505 to +0.341 ns on the base (`runs/release-1.5.rst`).

Known weaknesses, each with its record:

* While EBREAK drains, the base and C show neither RUNNING nor HALTED for two core cycles, as the interface states (`runs/status-fix.rst`).
* Edit lists come from random simulation of two netlists; the equivalence proof of each routed netlist establishes the change (`runs/status-fix.rst`).
* The spare grid follows release 1.1's module boxes, with 41 clusters in the datapath (review SC-6), and the edit script does not use the two `rclk` spare flops (`runs/release-1.3.rst`).
* The status test times a register read no earlier than 25 core cycles after a host write (`runs/status-fix.rst`).
* `me_regs` stands about 900 um from the change order's area, not beside `me_ref_addr` (`runs/release-1.1.rst`).
* The routed repair acts only on broken slew limits (`runs/routing.rst`).
* A core reset in phase 1 of a register write, after the core has acted, can repeat the write after `reg_ack` (2 of 131 `reg_reset` cases), as interface section 4.2 allows (design review PR-2).
* The result output gate is open in nearly every workload cycle (`runs/release-1.3.rst`).
* The clock-gating monitor, the reset cases and their mutants run on the RTL; the netlists rest on sign-off's gate-level bench runs and the equivalence proofs (`runs/release-1.4.rst`).
* The reset of three pipeline valid flags is masked by RUN at every port and is seen only by the reset cases' value check (`runs/release-1.4.rst`).
* `duplicates` lists the directed benches' copies of the locked bench's port tasks and the alike small netlists of `make metal-cases`.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `ac690ed` | `rel-1` | both revisions OPEN, die-area goal ([record](runs/release-1.0.rst)) |
| 1.1 | `66edf1c` | `rel-2` | both revisions OPEN, die-area goal ([record](runs/release-1.1.rst)) |
| 1.2 | `40ccce6` | `rel-3` | four revisions OPEN, die-area goal ([record](runs/release-1.2.rst)) |
| 1.3 | `8dc6258` | `rel-5` | four revisions OPEN, die-area goal; reset assertion and C's port skew open ([record](runs/release-1.3.rst)) |
| 1.4 | `30b0bd4` | `rel-8` | four revisions OPEN, die-area goal; reset and port-skew checks pass on all four ([record](runs/release-1.4.rst)) |
| 1.5 | `0558436` | `rel-11` | four revisions OPEN, die-area goal; clock tree check passes on all four ([record](runs/release-1.5.rst)) |

## Building and testing

The test command, which CI (`.ci/run`) runs, is

    signoff run signoff/innsbruck_me.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

`make signoff` rebuilds all four revisions from the RTL to GDS and runs the
sign-off command and the own checks on each; `make views` builds the
hand-off views. Stages run again only when the content of their inputs
changes, and `build/` is never committed. The main own checks are
`check-reset-timing`, `skew-check`, `check-clock-tree`, `scan-shift`, `reset-x`,
`power-intent`, `pr-tests`, `reset-tests`, `power-mutants`,
`reset-mutants`, `check-floorplan`, `check-select-reset`, `eco-check`,
`metal-check`, `metal-cases` and `gate-trial-slack`, most with a damaged
input that must fail (the `-bad` targets). The make includes in `tools/`
hold the targets, and `tools/README.rst` gives the tool behind each step.

## Tools

* `signoff`, the sign-off command, whose verdict alone signs the block off;
* the synthesis, layout, simulation and equivalence tools, with their
  versions and steps in [tools/README.rst](tools/README.rst);
* OpenROAD, OpenSTA and KLayout for the checks, views and pictures;
* the sky130 PDK under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`;
* Debian's `binutils-riscv64-unknown-elf`, which `.ci/run` installs.

## Documents

* [doc/specification.rst](doc/specification.rst): the design
* [doc/interface.rst](doc/interface.rst): ports and registers
* [doc/integration.rst](doc/integration.rst): integration notes and views
* [doc/design_review.rst](doc/design_review.rst): findings and their
  covering runs
* [eco/](eco/): the change order's and the STATUS fix's patches
* [runs/](runs/): the table of runs and a record of each that decided
  something

The reference for the fused operation is "A DSP Architecture for Motion
Estimation Accelerating" (sections 3 and 4).
