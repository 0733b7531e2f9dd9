# Innsbruck-ME

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder, in
sky130hd at 83.3 MHz (12.0 ns). An RV32I pipeline runs the search program,
and a fused custom operation reads a 256-bit reference row, aligns it and
feeds ten SAD lanes that compare it with one row of the current 16 x 16
block. A tracker keeps the lowest cost and its motion vector, and one result
word per block leaves on the result port. The block holds ten SRAM macros
(eight 256 x 32 reference banks, a 512 x 32 data memory and a 512 x 32
instruction memory) and about 25,300 standard cells on a 2280 x 1520 um die,
with 76 clusters of spare cells for late metal-only changes. Each SRAM port
and each register group with a common load condition is clocked through
its own clock gate, 164 gates in all, so that the workload draws 101.7 mW
at the typical corner, 25% below release 1.2. Four revisions
are delivered: the base; the change order, which adds a programmable window
depth (RING_DEPTH) so that the fetch DMA can stream reference rows into a
ring; and each of the two with the STATUS fix, a metal-only change after
which STATUS reads RUNNING until HALTED rises.

![Finished layout](runs/innsbruck_me_final.png)

The picture is the finished base layout of release run `rel-5` (commit
`8dc6258`), coloured by module, with the spare cells in black and fill cells
left out.

## Releases

| Release | Commit | Die | Run | Verdict |
|---|---|---|---|---|
| 1.0 | `ac690ed` | 2280 x 1520 um | `rel-1` ([runs/release-1.0.rst](runs/release-1.0.rst)) | both revisions OPEN, die-area goal open |
| 1.1 | `66edf1c` | 2280 x 1520 um | `rel-2` ([runs/release-1.1.rst](runs/release-1.1.rst)) | both revisions OPEN, die-area goal open |
| 1.2 | `40ccce6` | 2280 x 1520 um | `rel-3` ([runs/release-1.2.rst](runs/release-1.2.rst)) | all four revisions OPEN, die-area goal open |
| 1.3 | `8dc6258` | 2280 x 1520 um | `rel-5` ([runs/release-1.3.rst](runs/release-1.3.rst)) | all four revisions OPEN, die-area goal open; power 101.71 mW against at most 118.0 |

Each release ran `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
of one commit, which rebuilt every revision from the RTL to GDS and ran the
sign-off command and the own checks on each, then `signoff run --release`
and `make views` on each. No revision is signed off: each passes every
check of the command and every own check that `make signoff` runs, and the
die-area goal stays open. Release 1.3 also lists the timing of the core
reset's assertion as open, from the clock budget report. Release 1.1 searched for a smaller die and fixed the findings
on release 1.0; the die stays, for the reasons given under Status. Release
1.2 added the spare cells to the base, rebuilt both revisions on it, and made
the STATUS fix on each by metal alone. Release 1.3 gated the clocks of the
macro ports and register groups for power, and rebuilt all four revisions.

## Targets and results

The table compares the specification's targets with the measured results of
the four revisions in release run `rel-5` (commit `8dc6258`). The columns
are the base (B), the change order (C), and each with the STATUS fix (B+F,
C+F). `runs/runs.csv` lists every run.

| Target | Specification | B | C | B+F | C+F | Status |
|---|---|---|---|---|---|---|
| Sign-off, all checks, both modes | SIGNOFF PASS | OPEN: 27 passed | OPEN: 28 passed | OPEN: 28 passed | OPEN: 28 passed | open (die area) |
| Die area | at most 2,790,000 um2 (46% at 3:2) | 3,465,600 um2 (2280 x 1520 um), 24% over | B's, frozen | B's, frozen | C's, frozen | open |
| Starting utilization | 46% at 3:2 | 21.9% | B's | B's | C's | open |
| Workload power at the typical corner | at most 118.0 mW (release 1.2: 134.90) | 101.71 mW (macros 64.74, clock 10.46, registers 9.90, other 16.62); estimate, macros typical-only | 101.93 mW | 101.71 mW | 101.93 mW | met |
| Clock gates | each macro port and each register group of eight or more flops with a common enable | 164: 20 on macro ports, 80 on register groups, 64 in the VRF | B's | B's | C's | met |
| Search of one block | at most 1,100 cycles | 678 cycles (bench `workload`) | 678 at depth 0; 747 at depth 60 and 906 at depth 32 in ring mode | 678 | as C | met |
| Core clock, setup at ss 1.60 V 100 C | 12.0 ns | +0.378 ns (func), +2.65 ns (shift) | +0.375, +1.44 | +0.378, +2.65 | +0.375, +1.43 | met |
| Hold at ss and ff | no violation | +0.099 ns worst (ff) | +0.100 | +0.099 | +0.097 | met |
| Port registers near mean clock arrival | 2% of the period (3% with macros) | 240 ps, 2.00% (own report; gates on port paths listed apart); 252 ps by sign-off, within its 300 ps | 243 ps, 2.02% by the own report, 3 ps over; 256 ps by sign-off | B's | C's layout, 256 ps by sign-off | B at the limit; C 3 ps over the own limit |
| Static IR drop per rail | 3% | 0.26% | 0.27% | 0.26% | 0.27% | met |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS pass | same | same | same | met |
| Cell count | about 38,000 (ceiling 56,000 at 28,000 planned) | 25,302 synthesized at ten lanes, and 991 spare cells apart | 25,245 synthesized | B's cells | C's cells | lanes at the top of their range |
| Change order: cells added or moved | at most 400 | | 257 added and 16 moved (273) | | | met |
| Change order: new flops on clock leaves and chains, macros and grid frozen | as specified | | 8 flops on ungated base leaves, in a chain; every macro and special wire as in B (`make eco-check`) | | | met |
| STATUS fix: metal only | no cell added, moved or resized; via4, met5, fill and clock tree frozen | | | 0 cells changed, 4 nets rerouted, 1 spare inverter used | 0 cells changed, 4 nets rerouted, 1 spare buffer used | met |
| Netlist against RTL | proved equal | equal (`make equiv`) | equal to the changed RTL | equal to the fixed RTL | equal to the fixed changed RTL | met |
| Testbench on RTL and netlists | every run passes | 8 of 8, and 6 directed cases on the RTL | 12 of 12, and the 6 cases | 9 of 9 (with `status`), and the 6 cases | 12 of 12 (with `status`), and the 6 cases | met |
| Coverage | 90% lines and branches | 99.3% and 97.3% | 99.5% and 98.2% | 99.3% and 97.3% | 99.5% and 98.2% | met |
| Mutants | 85% and 70% caught | 100% and 100% (90% and 100% by the locked bench alone) | 100% and 100% | 100% and 100% | 100% and 100% | met |
| Clock gating as intended | each macro port clocked exactly in the cycles of its select, seven banks a read, each group only when it loads | 8 of 8 runs (`make power-intent`), 43 of 43 stuck enables caught | 8 of 8 runs | B's RTL | C's RTL | met |
| Keep-out, pin sides, macro orientation, scan chains, spares | as specified | as specified, every spare flop on an ungated leaf (`make check-floorplan`) | macros, pins and outline frozen | frozen | frozen | met |
| Scan shift through nine chains, memories kept | flushes, contents unchanged | 5,752 flops | 5,760 flops | 5,752 flops | 5,760 flops | met |
| Control outputs known after reset from X | no unknown | none | none | none | none | met |
| Core reset assertion timed through the clear pins | before the next edge | 1.09 ns late at ss (`make clock-budget`) | 1.22 ns late | not run | not run | open |

## Status

All four revisions are built and checked, and none is signed off, because
the die-area goal stays open. Two items of the own reports stay open as
well, both in `signoff/pending`: the timing of the core reset's assertion
through the clear pins, and the change order's port-register skew, 3 ps
over its limit by the own report. Routing capacity on met1 to met4 outside the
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
2280 x 1520 um. A smaller die needs the base to give the change order's
paths slack, by placing `me_ref_addr`, `me_regs` and the core's issue stage
together. The open items stand in `signoff/pending`. The change order and
the fixes are laid out on the routed database of their start, whose outline
they may not change. The block has one level, so flat timing across a
hierarchy does not apply.

Release 1.2 placed 76 clusters of spare cells in the base (specification
section 10.5): 988 cells and 9,224 um2, counted apart from the 27,512
synthesized cells. With them the base met sign-off setup by 0.230 ns
against 0.212 in release 1.1, and the change order, replayed unchanged but
for a nine-line filter in its edit-list script that leaves unused spare
cells out of the compared points, by 0.229 ns against 0.053, with 237
cells added or moved. The STATUS fix was then made on both revisions from
one spare inverter and one or two rewires each, routed alone with every
other net held (`runs/status-fix.rst`). The design review of both, made
before layout, is section 4 of `doc/design_review.rst`.

Release 1.3 recovers power at the same function, die, macros, pins and
grid (specification section 11, `runs/release-1.3.rst`). Release 1.2's
workload power of 134.90 mW came mostly from the ten macros, whose Liberty
views charge each port's clock pin for every edge, and from about 3,700
flops that held by recirculation. Each of the 20 macro ports now has a
clock gate whose enable is its chip select, a reference read clocks only
the seven banks that hold its pixels, and 80 gates clock the core's
register file, the lanes' stage registers, the aligner, the VRF read data,
the bank captures, the tracker and the result and fill entries only when
they load. Every gate takes `scan_en` as its test enable. The base draws
101.71 mW (macros 64.74, clock network 10.46, registers 9.90, other logic
16.62), against the goal of at most 118.0 mW. The macro figures rest on
typical-only views and are estimates. The search stays at 678 cycles, and
the base gained setup margin (+0.378 ns against +0.230). The power plan was
reviewed before layout (section 5 of `doc/design_review.rst`, PR-1 to
PR-11), and the base gained two spare flops on `rclk` beside the register
port. The change order replayed on the gated base with 273 cells added or
moved. Its script now hangs each new flop on the nearest free clock leaf
that stays within 0.18 ns of estimated slew, since the nearest one, a
small leaf beside the change order's area, broke sign-off's clock slew
limit in the first release run. The STATUS fix took one spare inverter on
the base and one spare buffer on the change order (`runs/status-fix.rst`).
The design review's PR-8 found that the core reset's assertion, timed
through the clear pins, reaches the instruction memory's select and gate
enables 1.09 ns after the next edge at the slow corner (2.81 ns in release
1.2); this stays open.

Known weaknesses, found by the bench, the reviews or by reading:

* The base and the change order without the fix still show neither
  RUNNING nor HALTED for two core cycles while EBREAK drains, as the
  interface states. The locked base bench cannot check that; the change
  order's bench and the fix's `status` test do.
* The edit lists of the change order and of the fix are found by random
  simulation of two netlists; the equivalence proof of each routed netlist,
  not the edit list, establishes it. The fix's script takes at most three
  substitution points of at most two spare cells each, and stops on a new
  register that sets to 1 or sits behind a clock gate. A new register with
  a reset whose output reaches a macro input, a gate enable or an output
  port gets its spare flop's clear tied high and the reset in front of D
  through a spare gate of the same cluster, and the script stops where no
  cluster within its reach holds one. Its spare-flop path has run only on
  small netlists (`make metal-cases`).
* The finer grid of spare clusters follows the module boxes of release
  1.1's placement; the datapath block holds 41 clusters (0.9 points of its
  density), which the review (SC-6) asked to thin, and which sign-off
  passed. The two spare flops on `rclk` are not used by the edit-list
  script, which knows only the clusters.
* The status test cannot time a register read one core cycle after a host
  write; the earliest timed read is 25 core cycles after it.
* The placement does not hold `me_regs` beside `me_ref_addr`, as the plan
  asks: it lies in the pocket east of the south row, about 900 um from the
  low-density area, so the change order's register read gates stand beside
  it and only its wrap, decode and flops use the area.
* The routed repair acts only on broken slew limits, so a net the flow
  reads just inside the limit can exceed it at sign-off; on the released
  die every slew passes.
* A core reset that begins in phase 1 of a register write, after the core
  has performed it, can let the write be performed again after `reg_ack`
  has risen (2 of 131 cases of the `reg_reset` run). The interface's table
  allows a repeat in that phase, and a write acknowledged before the reset
  began is never repeated, but a host cannot tell the repeat from the
  acknowledge it saw.
* The gates of the fill entries and of the result FIFO take their enables
  from the ports. Their clock pins stand 0.84 to 1.25 ns ahead of the
  register mean; sign-off's gating check times them, and the skew report
  lists them apart from the port registers, whose worst stands at 2.00% of
  the period on the base, the limit, and at 2.02% on the change order, 3 ps
  over it (`u_ref_addr.s6_clear`, on a free leaf ahead of the mean that the
  gated subtrees moved later). Sign-off's own port-skew check, with its
  300 ps, passes on all four.
* The result output register's gate is open in 9,734 of 9,736 workload
  cycles and saves almost nothing. The fetch queue and decode registers
  take the instruction read bus on a decode advance without an arriving
  word, with their valid flags at 0.
* The clock-gating monitor, the directed cases and the stuck-enable mutants
  run on the RTL only; on the netlists the gates are covered by sign-off's
  gate-level runs of the bench and by the equivalence proofs. The reference
  model stops on an illegal offset, so `illegal_offset` computes its own
  expected sums. `ref_reset` never met a core reset with two fill words
  buffered.
* The review's PR-8 (a timing report of the core reset's assertion through
  the clear pins to each enable) and PR-10 (an edit-list case that rewires
  a gate's enable) have no covering run. Its note on leaving test mode
  (both resets low for three cycles of each clock before `test_mode`
  falls) is not yet in the specification.
* `duplicates` reports repeated shapes inside the frozen RTL, the locked
  testbench and the own test benches, and new pairs: the floorplan check
  repeats the floorplan's pin-gap rule and the gate placement's query, the
  fix's timing step repeats the change order's, the fix's edit-list script
  repeats parts of the change order's main loop, the two SRAM wrappers
  share their gates, and the directed-case bench repeats the locked
  bench's port tasks.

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
`eco-timing` and `eco-signoff`, the fix's `metal-src`, `metal-synth`,
`metal-edits`, `metal-gds`, `metal-equiv`, `metal-check` (held nets, fill,
macros and grid against the start), `metal-check-bad`, `metal-timing`,
`metal-signoff` and the same with `eco-metal-` for the change order,
`gate-trial-slack` (the best-cost gate's enable through two spares on a
finished base, and sign-off's slack at the gate),
`status-bench`, `status-mutants`, `metal-cases`, `check-floorplan-bad` and
`scan-shift-bad`, the clock-gating checks `power-intent` (each macro port
clocked in exactly the cycles of its chip select, seven banks a read, each
gated group clocked only when it loads, on every run of the locked bench),
`power-intent-bad` (the same on release 1.2, which must fail), `pr-tests`
(the directed cases of the power review), `power-mutants` (stuck gate
enables, which must be caught), `reset-tests` (core resets at every edge of
a fill stream and of a result run, in each kind of macro access, with the
gated groups idle and right before an access, under the clock-gating
monitors), `reset-mutants` (broken reset paths, which must be caught),
`scan-shift-exit-bad` (test mode left with `scan_en` at 1, which must
fail), `check-select-reset` and its `-bad` copy
(no flop behind a macro select or gate enable reset from `rst_n`),
`check-floorplan-gated-bad` and `eco-check-gated-bad` (a spare or new flop
on a gated leaf must fail), `power-report` (sign-off's power by macro port,
clock branch, register group and module) and `clock-budget` (macro clock
pins against the register mean), and `signoff`, which rebuilds all four
revisions to GDS and runs the sign-off command and the own checks on each.
`make views REV=eco PNR_BUILD=build/innsbruck_me_eco` builds the change
order's views, and `REV=metal` and `REV=eco-metal` with their folders those
of the fixed revisions. Stages run again only when the content of their inputs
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
  custom operations, memories, throughput, change order, floorplan and
  power
* [doc/interface.rst](doc/interface.rst): ports, registers and the outcome
  of every request that can meet another
* [doc/integration.rst](doc/integration.rst): pins, clocks, resets, test,
  power, keep-out, ring mode and the hand-off views
* [doc/design_review.rst](doc/design_review.rst): findings against the plan,
  the change order, the spare cells and the power plan, and the test or run
  that covers each
* [eco/](eco/): the change order's RTL, model and testbench patches, and
  the STATUS fix's RTL and testbench patches
* [runs/](runs/): the table of runs and a record of each run that decided
  something

The reference for the fused operation is "A DSP Architecture for Motion
Estimation Accelerating" (sections 3 and 4: the subtract-absolute-add unit,
the alignment of pixels from register pairs, and the split current and
reference memories).
