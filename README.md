# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder, in
sky130hd at 83.3 MHz (12.0 ns). An RV32I pipeline runs the search program,
and a fused custom operation reads a 256-bit reference row, aligns it and
feeds ten SAD lanes that compare it with one row of the current 16 x 16
block. A tracker keeps the lowest cost and its motion vector, and one result
word per block leaves on the result port. The block holds ten SRAM macros
(eight 256 x 32 reference banks, a 512 x 32 data memory and a 512 x 32
instruction memory) and about 28,000 standard cells.

![Placed layout](runs/innsbruck_me_place.png)

The picture is the placed design of run `pl-final` (commit `07d3aa1`), coloured by module.

## Targets and results

The table compares the specification's targets with the measured results.
Figures come from commit `07d3aa1` and the runs named, which `runs/runs.csv` lists.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Search of one block | at most 1,100 cycles | 678 cycles | bench `workload` | met |
| Cell count | about 38,000 (ceiling 76,000) | 27,883 at ten lanes | `make synth` | lanes at the top of their range |
| Starting utilization | 46% at 3:2 | 19.3% (die 2343 x 1562 um) | `pl-final` | open |
| Placed setup slack, slow corner | no worse than -0.6 ns | +0.29 ns (hold +0.43 ns) | `pl-final` | met |
| Global-route overflow | 0 | 417 tracks | `pl-final` | open |
| Testbench on RTL | every run passes | 8 of 8 | `signoff --only bench` | met |
| Coverage | 90% lines and branches | passes | `signoff --only coverage` | met |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | `signoff --only mutants` | met |
| Early sign-off on the placed DEF | lock, sdc, constrained, exceptions, taps | pass | `signoff --early` | met |
| Scan shift through nine chains, memories kept | flushes, contents unchanged | pass | `make scan-shift` | met |
| Control outputs known after reset from X | no unknown | pass on RTL and netlist | `make reset-x` | met |
| Placed netlist against RTL | proved equal | equal | `make equiv` | met |
| Sign-off (all checks, both modes) | SIGNOFF PASS | not run yet | | open |

## Status

The RTL, the testbench, the constraints and the flow through global
placement are in place, and the design is not signed off. Routing, the
clock tree, GDS and the whole sign-off run are the next work. Open items
stand in `signoff/pending` and `tb/pending` with their figures.

## Building and testing

The test command, which CI runs, is

    signoff run signoff/innsbruck_me.toml --only lock,design,bench,mutants --out build/signoff/bench

The main make targets are `synth`, `floorplan`, `place`, `place-report`,
`equiv`, `early`, `check-floorplan`, `picture`, `sw` and `sw-check`. Stages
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
