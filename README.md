# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder, in
sky130hd at 83.3 MHz (12.0 ns). An RV32I pipeline runs the search program,
and a fused custom operation reads a 256-bit reference row, aligns it and
feeds ten SAD lanes that compare it with one row of the current 16 x 16
block. A tracker keeps the lowest cost and its motion vector, and one result
word per block leaves on the result port. The block holds ten SRAM macros
(eight 256 x 32 reference banks, a 512 x 32 data memory and a 512 x 32
instruction memory) and about 28,000 standard cells.

![Finished layout](runs/innsbruck_me_final.png)

The picture is the finished base layout of sign-off run `so-2` (commit
`6f45304`), coloured by module, with fill cells left out.

## Targets and results

The table compares the specification's targets with the measured results of
the base revision. Figures come from sign-off run `so-2` at commit `6f45304`
(`runs/signoff-2.rst`) unless a row names another run. `runs/runs.csv` lists
every run.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, all checks, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks, before the die-area goal was locked | `so-2` | open (die area) |
| Die area | at most 2,790,000 um2 (46% at 3:2) | 3,641,046 um2 (2337 x 1558 um) | `so-2` | open |
| Search of one block | at most 1,100 cycles | 678 cycles | bench `workload` | met |
| Core clock, setup at ss 1.60 V 100 C | 12.0 ns | +0.373 ns slack (func), +5.70 ns (shift) | `so-2` | met |
| Hold at ss and ff | no violation | +0.122 ns worst (ff) | `so-2` | met |
| Port registers near mean clock arrival | 2% of the period (3% with macros) | 176 ps, 1.47% | `so-2`, `make skew-report` | met |
| Static IR drop per rail | 3% | 0.35% (fed at the strap ends) | `so-2` | met |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass | `so-2` | met |
| Cell count | about 38,000 (ceiling 76,000) | 27,733 at ten lanes | `make synth` | lanes at the top of their range |
| Starting utilization | 46% at 3:2 | 19.5% (die 2337 x 1558 um) | `so-2` | open |
| Keep-out, pin sides, macro orientation, scan chains | as specified | as specified | `make check-floorplan` | met |
| Testbench on RTL and netlists | every run passes | 8 of 8 on RTL, synthesized and final netlists | `so-2` | met |
| Coverage | 90% lines and branches | 99.3% and 97.5% | `so-2` | met |
| Mutants | 85% and 70% caught | 100% and 100% | `so-2` | met |
| Netlist against RTL | proved equal | equal | `so-2`, `make equiv` | met |
| Scan shift through nine chains, memories kept | flushes, contents unchanged | 5,752 flops, unchanged | `make scan-shift` | met |
| Control outputs known after reset from X | no unknown | none on RTL and netlist | `make reset-x` | met |

## Status

The base revision is not signed off. Run `so-2` gave SIGNOFF PASS before
the locked limits took the outline as a goal (`die_area_um2` at most
2,790,000 um2). That goal now fails on the `so-2` die and stands in
`signoff/pending`, with the 46% starting utilization. The ten macros cover
2.1 mm2 against 0.29 mm2 of cells, and the die that 46% gives cannot hold
the plan's north row of four banks beside the keep-out. Three arrangements
at 46% overflowed global routing (`runs/floorplan-trials.rst`), so the die
is sized by the plan's 60% density of the datapath band instead
(`runs/placement.rst`). The block has one level, so flat timing across a
hierarchy does not apply. The change order (section 8 of the specification)
is not built yet.

## Building and testing

The test command, which CI runs, is

    signoff run signoff/innsbruck_me.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

The main make targets are `synth`, `floorplan`, `place`, `place-report`,
`cts`, `route`, `final`, `gds`, `equiv`, `early`, `check-floorplan`,
`skew-report`, `scan-shift`, `reset-x`, `picture`, `picture-final`, `sw`,
`sw-check` and `signoff`, which rebuilds everything to GDS and runs the
sign-off command and the own checks. Stages
run again only when the content of their inputs changes. `build/` holds all
results and is never committed.

The project needs these tools on the machine:

* `signoff`, the sign-off command, whose verdict alone signs the block off;
* the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst);
* OpenROAD and KLayout for the floorplan check and the picture;
* the sky130 PDK under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`;
* Debian's `binutils-riscv64-unknown-elf`, which `.ci/run` installs, to
  assemble the search program.

## Documents

* [doc/specification.rst](doc/specification.rst): the block, pipeline,
  custom operations, memories, throughput and change order
* [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of every request that can meet another
* [doc/design_review.rst](doc/design_review.rst): findings against the plan
  and the test or run that covers each
* [runs/](runs/): the table of runs and a record of each run that decided
  something

The reference for the fused operation is "A DSP Architecture for Motion
Estimation Accelerating" (sections 3 and 4: the subtract-absolute-add unit,
the alignment of pixels from register pairs, and the split current and
reference memories).
