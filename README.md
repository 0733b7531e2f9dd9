# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder, in
sky130hd at 83.3 MHz (12.0 ns). An RV32I pipeline runs the search program,
and a fused custom operation reads a 256-bit reference row, aligns it and
feeds ten SAD lanes that compare it with one row of the current 16 x 16
block. A tracker keeps the lowest cost and its motion vector, and one result
word per block leaves on the result port. The block holds ten SRAM macros
(eight 256 x 32 reference banks, a 512 x 32 data memory and a 512 x 32
instruction memory) and about 27,500 standard cells on a 2280 x 1520 um die.

![Finished layout](runs/innsbruck_me_final.png)

The picture is the finished base layout of sign-off run `so-5` (commit
`eab6447`), coloured by module, with fill cells left out.

## Targets and results

The table compares the specification's targets with the measured results of
the base revision. Figures come from sign-off run `so-5` at commit `eab6447`
(`runs/signoff-5.rst`) unless a row names another run. `runs/runs.csv` lists
every run.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, all checks, both modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the die-area goal is open | `so-5` | open (die area) |
| Die area | at most 2,790,000 um2 (46% at 3:2) | 3,465,600 um2 (2280 x 1520 um), 24% over | `so-5` | open |
| Starting utilization | 46% at 3:2 | 21.9% | `so-5` | open |
| Search of one block | at most 1,100 cycles | 678 cycles | bench `workload` | met |
| Core clock, setup at ss 1.60 V 100 C | 12.0 ns | +0.212 ns slack (func), +3.97 ns (shift) | `so-5` | met |
| Hold at ss and ff | no violation | +0.096 ns worst (ff) | `so-5` | met |
| Port registers near mean clock arrival | 2% of the period (3% with macros) | 230 ps, 1.9% | `so-5`, `make skew-report` | met |
| Static IR drop per rail | 3% | 0.32% (fed at the strap ends) | `so-5` | met |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass | `so-5` | met |
| Cell count | about 38,000 (ceiling 56,000 at 28,000 planned) | 27,512 at ten lanes | `so-5` | lanes at the top of their range |
| Keep-out, pin sides, macro orientation, scan chains | as specified | as specified | `make check-floorplan` | met |
| Testbench on RTL and netlists | every run passes | 8 of 8 on RTL, synthesized and final netlists | `so-5` | met |
| Coverage | 90% lines and branches | 99.3% and 97.5% | `so-5` | met |
| Mutants | 85% and 70% caught | 100% and 100% | `so-5` | met |
| Netlist against RTL | proved equal | equal | `so-5`, `make equiv` | met |
| Scan shift through nine chains, memories kept | flushes, contents unchanged | 5,752 flops, unchanged | `make scan-shift` | met |
| Control outputs known after reset from X | no unknown | none on RTL and netlist | `make reset-x` | met |

## Status

The base revision is not signed off. Its last whole run, `so-5`, passed
every check of the sign-off command and every own check, and only the
die-area goal is open. Routing capacity on met1 to met4 outside the macros
limits the outline: the macros obstruct those layers over 2.1 mm2, and at
the 46% outline the wire would need 60% of the remaining tracks, where
every layout that closed used under a third. The plan's arrangement needs a
die 2207 um wide; there setup missed by 2.9 ns on global-route detours,
2250 um missed by 0.10 ns at sign-off, and 2280 um closed. The attempts
and the derivation are in `runs/outline.rst` and section 10 of the
specification, and both open items stand in `signoff/pending`. The block
has one level, so flat timing across a hierarchy does not apply.

The change order (section 8 of the specification) has its RTL, model and
testbench as patches in `eco/`, and its layout stage is being written. The
changed RTL passes all twelve runs of its bench, with 747 cycles per block
in ring mode.

## Building and testing

The test command, which CI runs, is

    signoff run signoff/innsbruck_me.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

The main make targets are `synth`, `floorplan`, `place`, `place-report`,
`cts`, `route`, `final`, `gds`, `equiv`, `early`, `check-floorplan`,
`skew-report`, `growth-report`, `scan-shift`, `reset-x`, `picture`,
`picture-final`, `sw`, `sw-check`, `views` (the hand-off views), `eco-src`
and `eco-synth` (the change order's sources and netlist) and `signoff`,
which rebuilds everything to GDS and runs the sign-off command and the own
checks. Stages run again only when the content of their inputs changes.
`build/` holds all results and is never committed.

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
  power, keep-out and the hand-off views
* [doc/design_review.rst](doc/design_review.rst): findings against the plan
  and the change order, and the test or run that covers each
* [runs/](runs/): the table of runs and a record of each run that decided
  something

The reference for the fused operation is "A DSP Architecture for Motion
Estimation Accelerating" (sections 3 and 4: the subtract-absolute-add unit,
the alignment of pixels from register pairs, and the split current and
reference memories).
