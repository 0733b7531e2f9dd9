# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder, in
sky130hd at 83.3 MHz (12.0 ns). An RV32I pipeline runs the search program,
and a fused custom operation reads a 256-bit reference row, aligns it and
feeds ten SAD lanes that compare it with one row of the current 16 x 16
block. A tracker keeps the lowest cost and its motion vector, and one result
word per block leaves on the result port. The block holds ten SRAM macros
(eight 256 x 32 reference banks, a 512 x 32 data memory and a 512 x 32
instruction memory) and about 27,500 standard cells on a 2280 x 1520 um die.
Two revisions are delivered: the base, and the change order, which adds a
programmable window depth (RING_DEPTH) so that the fetch DMA can stream
reference rows into a ring.

![Finished layout](runs/innsbruck_me_final.png)

The picture is the finished base layout of release run `rel-2` (commit
`66edf1c`), coloured by module, with fill cells left out.

## Releases

| Release | Commit | Die | Run | Verdict |
|---|---|---|---|---|
| 1.0 | `ac690ed` | 2280 x 1520 um | `rel-1` ([runs/release-1.0.rst](runs/release-1.0.rst)) | both revisions OPEN, die-area goal open |
| 1.1 | `66edf1c` | 2280 x 1520 um | `rel-2` ([runs/release-1.1.rst](runs/release-1.1.rst)) | both revisions OPEN, die-area goal open |

Each release ran `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
of one commit, which rebuilt both revisions from the RTL to GDS and ran the
sign-off command and the own checks on each, then `signoff run --release`
and `make views` on both. Neither revision is signed off: each passes every
check of the command and every own check, and each has one open item, the
die-area goal. Release 1.1 searched for a smaller die and fixed the findings
on release 1.0; the die stays, for the reasons given under Status.

## Targets and results

The table compares the specification's targets with the measured results of
both revisions in run `rel-2`. `runs/runs.csv` lists every run.

| Target | Specification | Base | Change order | Status |
|---|---|---|---|---|
| Sign-off, all checks, both modes | SIGNOFF PASS | OPEN: 27 passed, die-area goal open | OPEN: 28 passed, die-area goal open | open (die area) |
| Die area | at most 2,790,000 um2 (46% at 3:2) | 3,465,600 um2 (2280 x 1520 um), 24% over | the base's, frozen | open |
| Starting utilization | 46% at 3:2 | 21.9% | the base's | open |
| Search of one block | at most 1,100 cycles | 678 cycles (bench `workload`) | 678 at depth 0; in ring mode 747 at depth 60 and 906 at depth 32 (bench `ring_stream`) | met |
| Core clock, setup at ss 1.60 V 100 C | 12.0 ns | +0.212 ns (func), +3.97 ns (shift) | +0.053 ns (func), +1.48 ns (shift) | met |
| Hold at ss and ff | no violation | +0.096 ns worst (ff) | +0.095 ns worst (ff) | met |
| Port registers near mean clock arrival | 2% of the period (3% with macros) | 230 ps, 1.9% | 261 ps, 2.2% (within the 3% with macros) | met |
| Static IR drop per rail | 3% | 0.32% | 0.32% | met |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass | 0 markers, LVS pass | met |
| Cell count | about 38,000 (ceiling 56,000 at 28,000 planned) | 27,512 synthesized at ten lanes | 27,896 synthesized | lanes at the top of their range |
| Change order: cells added or moved | at most 400 | | 249 added and 18 moved (267) | met |
| Change order: new flops on existing clock leaves and chains | as specified | | 8 flops on base leaves, in a chain segment, no new clock buffer (`make eco-check`) | met |
| Change order: macros and power grid unchanged | frozen | | via4 and met5 frozen (sign-off); every macro and special wire as in the base (`make eco-check`) | met |
| Netlist against RTL | proved equal | equal (`make equiv`) | equal to the changed RTL (`make eco-equiv`) | met |
| Testbench on RTL and netlists | every run passes | 8 of 8 | 12 of 12 | met |
| Coverage | 90% lines and branches | 99.3% and 97.5% | 99.5% and 98.4% | met |
| Mutants | 85% and 70% caught | 100% and 100% | 100% and 100% | met |
| Keep-out, pin sides, macro orientation, scan chains | as specified | as specified (`make check-floorplan`) | macros, pins and outline frozen | met |
| Scan shift through nine chains, memories kept | flushes, contents unchanged | 5,752 flops | 5,760 flops | met |
| Control outputs known after reset from X | no unknown | none | none | met |

## Status

Both revisions are built and checked, and neither is signed off, because
the die-area goal stays open. Routing capacity on met1 to met4 outside the
macros limits the outline: the macros obstruct those layers over 2.1 mm2,
and at the 46% outline the wire would need 60% of the remaining tracks. The
plan's arrangement, with both memories in the band, derives the smallest
die of all arrangements tried, since its bound is the datapath block
between the memories (specification section 10.3). The memories-north
arrangement, the only one with a wider block, was reviewed and run to
global routing and overflowed at its east end.

Release 1.1 stepped the plan's arrangement from 2207.4 to 2265 um
(`runs/die-steps.rst`). The base alone closed on 2265 x 1510 um, but the
change order, replayed unchanged, missed setup through its register read
gates on every smaller base. With `me_regs` drawn to the middle of the band
the register read path closed, but the change order's wrap into
`me_ref_addr` then missed sign-off setup by 84 ps, so the die stays at
2280 x 1520 um for this release. A smaller die needs the base to give the
change order's paths slack, by placing `me_ref_addr`, `me_regs` and the
core's issue stage together. The open items stand in
`signoff/pending`. The change order is laid out on the base's routed
database, whose outline it may not change. The block has one level, so flat
timing across a hierarchy does not apply.

Known weaknesses, found by the bench, the reviews or by reading:

* STATUS shows neither RUNNING nor HALTED for two core cycles while EBREAK
  drains. The interface states it, and the change order's bench checks it;
  the base bench is locked and does not.
* The change order's edit list is found by simulation of the two netlists;
  the equivalence proof, not the edit list, establishes it.
* The placement does not hold `me_regs` beside `me_ref_addr`, as the plan
  asks: it lies in the pocket east of the south row, about 900 um from the
  low-density area, so the change order's register read gates stand beside
  it and only its wrap, decode and flops use the area. That register read
  path and the wrap are what keep the change order from a smaller die.
* The routed repair acts only on broken slew limits, so a net the flow
  reads just inside the limit can exceed it at sign-off; on the released
  die every slew passes.
* `duplicates` still reports repeated shapes inside the frozen RTL, the
  locked testbench and the own test benches; the two pairs named at release
  1.0 are folded.

## Building and testing

The test command, which CI runs, is

    signoff run signoff/innsbruck_me.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

The main make targets are `synth`, `floorplan`, `place`, `place-report`,
`cts`, `route`, `final`, `gds`, `equiv`, `early`, `check-floorplan`,
`skew-report`, `growth-report`, `scan-shift`, `reset-x`, `picture`,
`picture-final`, `sw`, `sw-check`, `views` (the hand-off views), the
change order's `eco-src`, `eco-synth`, `eco-gds`, `eco-equiv`, `eco-check`
(new flops on base clock leaves and chains, macros and power grid as in the
base), `eco-check-bad` (the same check on damaged copies, which must fail),
`eco-timing` and `eco-signoff`, and `signoff`, which rebuilds both
revisions to GDS and runs the sign-off command and the own checks on each.
`make views REV=eco PNR_BUILD=build/innsbruck_me_eco` builds the change
order's views. Stages run again only when the content of their inputs
changes. `build/` holds all results and is never committed.

The project needs these tools on the machine:

* `signoff`, the sign-off command, whose verdict alone signs the block off;
* the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst);
* OpenROAD, OpenSTA and KLayout for the floorplan check, the views and the
  picture;
* the sky130 PDK under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`;
* Debian's `binutils-riscv64-unknown-elf`, which `.ci/run` installs, to
  assemble the search program.

## Documents

* [doc/specification.rst](doc/specification.rst): the block, pipeline,
  custom operations, memories, throughput, change order and floorplan
* [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of every request that can meet another
* [doc/integration.rst](doc/integration.rst): pins, clocks, resets, test,
  power, keep-out, ring mode and the hand-off views
* [doc/design_review.rst](doc/design_review.rst): findings against the plan
  and the change order, and the test or run that covers each
* [eco/](eco/): the change order's RTL, model and testbench patches
* [runs/](runs/): the table of runs and a record of each run that decided
  something

The reference for the fused operation is "A DSP Architecture for Motion
Estimation Accelerating" (sections 3 and 4: the subtract-absolute-add unit,
the alignment of pixels from register pairs, and the split current and
reference memories).
