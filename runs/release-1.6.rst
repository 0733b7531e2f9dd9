.. ===========================================================================
.. release-1.6.rst : 100 MHz speed grade, trial and release run
.. ===========================================================================

=====================================
Innsbruck-ME release 1.6 run
=====================================

1 Run
=====

Release 1.6 is commit ``9cdf230``. Run ``rel-14`` cloned the repository
at that commit twice, each clone into an empty folder with an empty build
folder, and built one grade in each side by side, from 04:17 UTC (the
100 MHz grade's run ended at 06:04, the 83.3 MHz grade's at 06:37): ``make
signoff-83 SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` rebuilt the four
83.3 MHz revisions from the RTL to GDS (the base, then the change order
and the base's STATUS fix side by side, then the change order's fix), and
``make signoff-100 SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` rebuilt the
100 MHz base and its change order and ran the rclk walk on both. Each
level was followed by the sign-off command and its own checks. Both ran
with 8 layout threads, as every trial. ``signoff run --release`` and
``make views`` followed on each level in its clone as soon as its
sign-off run had ended; the last ended at 07:00 UTC. The clones had no copy of the locked files beside
them, so their ``lock`` check had nothing to compare; ``signoff run
--only lock`` passed on all six configurations in the working checkout,
where the lock is compared.

The verdicts were::

    SIGNOFF OPEN innsbruck_me (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-eco (not signed off): 28 passed; open: goals;
    not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-metal (not signed off): 28 passed; open: goals;
    not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-eco-metal (not signed off): 28 passed; open:
    goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-100 (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-100-eco (not signed off): 28 passed; open:
    goals; not applicable: lock, rebuilt, levels, faults, record

    release: SIGNOFF FAIL innsbruck_me (not signed off): 28 passed;
    failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-eco (not signed off): 29 passed;
    failed: goals; not applicable: lock, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-metal (not signed off): 29 passed;
    failed: goals; not applicable: lock, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-eco-metal (not signed off): 29
    passed; failed: goals; not applicable: lock, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-100 (not signed off): 28 passed;
    failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-100-eco (not signed off): 29
    passed; failed: goals; not applicable: lock, rebuilt, levels, faults

The one failing item of ``goals`` is the die area on every level
(3,465,600 um2 against at most 2,790,000), as in every release; the power
goal, the change orders' 400-cell goal and the fixes' goal of no cell
changed passed. At the release bars sign-off counts mutants caught by the
locked bench alone: 26 of 30 (86.7%, at least 85) on both bases, with the
four survivors of release 1.5; ``make signoff``'s own runs of the command,
with the extra bench's directed cases, caught all of them (100%).

Both ``make signoff-83`` and ``make signoff-100`` ended with an error. On
both grades the change order's scan-shift run failed for a fault of the
make includes (section 9); it was repeated at commit ``903f276``, which
changes only those runs' variables, on the unchanged layouts in the same
clones, and passed. Two own checks failed on the 100 MHz levels:

* the clock tree check, on both: 1,208 ``clk`` buffers and inverters
  against 1,000 (pending row, section 2), and with it the base's
  damaged-copy run, which fails for that second reason;
* the floorplan check's clock trunk wires (design review CK-6): the routed
  north trunk net runs 82 um along the edge of the north read-bus strip,
  and the south head's net comes within 5 um of two spare clusters
  (section 6). Release 1.5 and ``rel-13``'s 100 MHz base passed it. It
  stays open on this release's layout, which went on as routed; the third
  attempt after the run, guides of a route of the trunk alone, passed the
  check on a trial (section 6) and is in the flow as an option, off. Its damaged-copy
  run fails for the same second reason.

Every other own check passed on every level.

2 Targets
=========

The targets of section 3 of the release's issue on the 100 MHz levels,
B100 (``innsbruck_me-100``) and C100 (``innsbruck_me-100-eco``), from
``rel-14``. Setup, hold, power, IR drop, cycles and cell counts are
sign-off's; the rest are own checks.

=================================================  ======================  ========================================  ======
Target                                             Limit                   Result (``rel-14``)                       Status
=================================================  ======================  ========================================  ======
Setup, func, ss, 10.0 ns                           at least +0.10 ns       B100 +0.232, C100 +0.155 ns               met
Hold, ss and ff, both modes                        no violation            worst +0.071 ns at ff on both             met
Reset assertion check at 10.0 ns                   pass                    B100 +0.527 / +0.354, C100 +0.510 /       met
                                                                           +0.354 ns (ss setup / ff hold)
Port-register skew, both corners                   2.00% (200 ps)          B100 1.59% / 0.58%, C100 1.59% / 0.59%    met
Macro clock pins from the register mean            within 3% (300 ps)      -215 to +99 ps at ss, -94 to +42 ps at    met
                                                                           ff on B100
Mean ``clk`` insertion at ss                       at most 3.5 ns          B100 3.18, C100 3.18 ns                   met
``clk`` buffers and inverters                      at most 1,000           B100 1,208, C100 1,208                    open
Workload power, typical corner                     at most 118.0 mW        B100 110.35, C100 110.59 mW               met
Static IR drop                                     within 3%               0.317% (B100), 0.318% (C100)              met
Search of one block                                at most 1,100 cycles    677 on both; C100 906 at depth 32         met
Change order: cells added or moved                 at most 400             297, ``make eco-check`` passed            met
Sign-off checks of release 1.5                     all but die area        all passed on all six levels              met
Own checks of release 1.5                          all pass                all on the four 83.3 MHz revisions; on    open
                                                                           B100 the clock tree check and the
                                                                           floorplan check's trunk wires fail, on
                                                                           C100 the clock tree check
=================================================  ======================  ========================================  ======

The clock tree check's count stands in ``signoff/pending`` after three
attempts (specification section 13.4). The trunk wires are section 1's
second failure. The 83.3 MHz revisions keep every target of release 1.5
with the figures of ``rel-11``: the RTL did not change, and their layouts
equal release 1.5's to the last digit of every figure (section 4). Design
review SG-1 to SG-6 are covered in section 7.

3 Trial and fixes
=================

The grade was first tried with the flow of release 1.5 at 10.0 ns (trial
T1, commit ``cc3867a``): the released RTL and the change order's RTL, each
laid out in full on the released floorplan through the scripted clock
stage, with scan flops, clock gates, derates and uncertainty in. Each
trial is judged by ``make classes`` on the clock stage's database, whose
propagated arrivals put the gates' clock pins about 1.1 ns ahead of the
register mean (design review SG-3), on wires estimated from placement,
and again on the routed layout with the flow's extraction. The setup class
tables of the base at ss follow, failing endpoints and worst slack in ns.

================  ==============  ==============  ==============  ==============  ==============
Class             T1, clock       T1, routed      T3, clock       T3, routed      T3 + change
                  stage           (flow)          stage           (flow)          order, routed
================  ==============  ==============  ==============  ==============  ==============
gate enables      2, -0.191       1, -0.052       0, +0.123       0, +0.217       0, +0.199
macro inputs      0, +0.120       0, +0.203       0, +0.320       0, +0.408       0, +0.387
macro read data   0, +0.959       0, +0.859       0, +0.784       0, +0.734       0, +0.394
sync to gates     0, +3.095       0, +3.012       0, +3.681       0, +3.580       0, +3.554
sync, other       0, +3.095       0, +3.012       0, +3.681       0, +3.580       0, +3.535
fill inputs       0, +0.288       0, +0.355       0, +0.563       0, +0.571       0, +0.567
result outputs    0, +1.954       0, +1.984       0, +2.161       0, +2.059       0, +2.084
wrap              0, +2.085       0, +2.105       0, +2.325       0, +2.174       0, +0.203
RING_DEPTH read   none            none            none            none            0, +2.543
register read     0, +1.972       0, +1.882       0, +1.350       0, +1.362       0, +0.394
datapath          58, -0.195      3, -0.015       0, +0.121       0, +0.165       0, +0.063
================  ==============  ==============  ==============  ==============  ==============

The core reset's later synchronizer stages reach no macro input, so the
class "sync to macros" is empty in every netlist. In the base the wrap and
register read classes hold the same endpoints without the change order's
logic (``u_ref_addr.s1_addr`` and ``u_core.wb_memory``). The change
order's full layout on T1's flow met every class at the clock stage: wrap
+0.587 ns, RING_DEPTH read +3.332 ns, register read +1.303 ns, worst
+0.162 ns on a gate enable. Hold at ff had no failing endpoint in any
trial (T3 routed: worst +0.082 ns, fill inputs +0.112 ns).

T1's worst paths were read before the next run. The datapath endpoints
all lay in the core's issue stage: the write-back load data and register
numbers feed the forwarding muxes, the address adder and the stall term,
whose 32 select lines close on the operand registers (``u_core.wb_memory[7]``
to ``u_core.ex_rs2_value[24]``, 40 cells). The two gate enables were the
instruction memory's fetch select on the same forwarded operands. Setup
repair ended with the clock missed although twice the cells' area stood
free, since each further step cost more area than its default ratio of
area to period allowed. Routed, the port-register skew read 324 ps (3.24%)
at ss on ``u_vrf.g_entry[15].g_quarter[2].word[16]``: scan chain 4 lay
wholly in the vector register file, so both its ends were gated port
registers, and the port-register step may move a gated register only to
another leaf of its gate.

Five runs followed. T2 gave setup repair an area of 20 per 1% of the
period at high effort and moved chain boundaries on to the second free
flop; it met every class at the clock stage (worst +0.024 ns) but left
chains of 837, 1,232, 556 and 212 flops, and was rejected for the shift
time. T3 (commit ``e5fd3b1``, the release's flow) kept the repair setting
and let a chain without two free flops trade its outer flops for the
nearest free flops of a neighbour, keeping every chain at 709 or 710
flops. T4 and T5 tried to buy the change order margin in the base: T4 held
the core's capture pins at 0.56 ns of setup uncertainty while the repairs
ran, T5 raised the repairs' setup margin from 0.05 to 0.15 ns. Both cost
the base more than they gave the change order, and were dropped:

=====  =====================================  =============  =============  =============  =============
Run    Change                                 Base, flow     Base,          Change order,  Change order,
                                                             sign-off       flow           sign-off
=====  =====================================  =============  =============  =============  =============
T1     release 1.5's flow                     -0.052         not run        not run        not run
T3     repair area and effort, chain ends     +0.165         +0.180         +0.063         +0.180
T4     T3 with core capture margins           +0.098         not run        +0.072         not run
T5     T3 with a setup margin of 0.15 ns      +0.097         +0.133         +0.097         +0.132
=====  =====================================  =============  =============  =============  =============

On T3 the change order's worst path in the flow's extraction runs from
``u_core.wb_rd[3]`` through the address adder into
``u_core.ex_rs2_value[1]`` (+0.063 ns). The change order's script taps the
adder's sum bits for its wrap, and its design repair put a ``clkbuf_2``
(``load_slew12971``, 0.229 ns) between one sum bit and the critical sink.
Sign-off's own extraction gives that endpoint +0.239 ns and the level
+0.180 ns, so the flow's figure was not taken as the result; the flow's
routed extraction prices most nets quickly, and the difference on this one
path was not traced further. No RTL change was needed: every class met its
target in the layout, so the cycle counts of specification section 7 hold
at both grades.

4 Figures: before and after
===========================

Release 1.5 (run ``rel-11``) against release 1.6 (run ``rel-14``) on the
base and the change order of each grade. Setup, hold, power, cells, wire
and IR drop are sign-off's. Reset slack is the worst over the classes of
the reset check, port skew that of ``make skew-check``, insertion and
clock buffers those of ``make check-clock-tree``. Hold buffers are the
cells that hold repair inserted, counted by the growth report's classes.
Overflow is the tracks above the adjusted capacity after repair at global
route (the change orders': after their replay's incremental route). The
models' clock-to-output is that of ``res_data[0]`` at 20 fF.

==========================  ========  ========  ========  ========  ========  ========
Figure                      B 1.5     B 1.6     B100      C 1.5     C 1.6     C100
==========================  ========  ========  ========  ========  ========  ========
Sign-off verdict, passed    OPEN, 27  OPEN, 27  OPEN, 27  OPEN, 28  OPEN, 28  OPEN, 28
Period (ns)                 12.0      12.0      10.0      12.0      12.0      10.0
Setup, func, ss (ns)        +0.341    +0.341    +0.232    +0.339    +0.339    +0.155
Setup, shift, ss (ns)       +4.123    +4.123    +1.960    +2.600    +2.600    +0.879
Hold, ff, both modes (ns)   +0.075    +0.075    +0.071    +0.074    +0.074    +0.071
Reset slack, ss setup (ns)  +0.899    +0.899    +0.527    +0.871    +0.871    +0.510
Reset slack, ff hold (ns)   +0.360    +0.360    +0.354    +0.360    +0.360    +0.354
Port skew, ss (ps)          159.1     159.1     158.5     148.8     148.8     159.3
Port skew, ff (ps)          56.8      56.8      58.4      54.1      54.1      58.5
Mean insertion, ss (ns)     3.032     3.032     3.178     3.035     3.035     3.182
``clk`` buffers, inverters  970       970       1,208     970       970       1,208
Workload power (mW)         100.72    100.72    110.35    100.88    100.88    110.59
Clock network (mW)          8.07      8.07      9.79      8.09      8.09      9.83
Synthesized cells           25,546    25,546    28,117    25,353    25,353    28,313
Placed cells                32,963    32,963    37,142    33,220    33,220    37,464
Cell area (um2)             380,271   380,271   400,478   382,213   382,213   402,789
Hold buffers                463       463       744       463       463       745
Hold buffer area (um2)      2,240     2,240     3,737     2,240     2,240     3,742
Cells added and moved                                     265       265       297
Wire length (mm)            2,663     2,663     2,790     2,714     2,714     2,856
Overflow (tracks)           1,921     1,921     4,037     36        36        75
Model clk-to-out, ss (ns)   4.939     4.939     5.083     4.969     4.969     5.103
Model clk-to-out, ff (ns)   1.685     1.685     1.730     1.692     1.692     1.734
Static IR drop              0.27%     0.27%     0.32%     0.27%     0.27%     0.32%
Search cycles of one block  678       678       677       678       678       677
==========================  ========  ========  ========  ========  ========  ========

The 83.3 MHz revisions of ``rel-14`` equal those of ``rel-11`` in every
figure of the table, and their STATUS fixes do too (B+F: sign-off OPEN
with 28 passed, setup +0.341 ns, 100.72 mW; C+F: sign-off OPEN with 28 passed, setup +0.339 ns, 100.88 mW). Placed cells
are every cell but taps, fill and decap, the ten macros aside.

At 10.0 ns the base keeps +0.232 ns of setup and its change order
+0.155 ns, 132 and 55 ps over the target. The 100 MHz base has 2,571 more
synthesized cells (10% more) and 20,200 um2 more cell area (5.3%): the
netlist is synthesized for the shorter period, and setup repair spends up
to an area of 20 for each 1% of the period. Power rose by 9.6 mW, 0.5 mW
more than the ratio of the periods gives for the parts charged per edge
(specification section 13.5 expected about 110.1 mW). The shift mode's
setup fell to +1.96 ns on the base and +0.88 ns on the change order; its
worst path was not read. The overflow after repair at global route rose to 4,037
tracks on 3,157 edges, where ``rel-13``'s 100 MHz base, with the pin
placer's pins, read 2,864 and trial T3 2,864. The congestion report's
worst gcells lie in the datapath block (horizontal edges of the lanes and
the core, capacity 13 to 16 against a usage of 20 to 25); how much of the
rise the pins of the 83.3 MHz base cause was not separated. The detailed
router left no violation on either
level. The search takes 677 cycles at 100 MHz, one fewer than at
83.3 MHz, with the same RTL. The bench's register-port accesses run on
``rclk`` at 50 ns at both grades and so fall at other core cycles; that
this accounts for the one cycle is likely but was not traced.

The class tables of the routed levels at ss, by the flow's extraction
(``make classes`` on ``final/final.odb``), worst slack in ns; no class has
a failing endpoint on any level, and hold at ff holds at least +0.078 ns
in every class:

================  ========  ========  ========  ========
Class             B 1.6     B100      C 1.6     C100
================  ========  ========  ========  ========
gate enables      +0.313    +0.238    +0.265    +0.182
macro inputs      +0.713    +0.360    +0.672    +0.351
macro read data   +1.704    +0.364    +1.582    +0.366
sync to gates     +5.109    +3.157    +5.140    +1.968
sync, other       +4.199    +3.157    +2.325    +1.968
fill inputs       +1.394    +0.559    +1.394    +0.556
result outputs    +4.470    +2.019    +4.389    +1.988
wrap              +3.122    +1.532    +0.734    +0.090
RING_DEPTH read   none      none      +4.250    +1.984
register read     +2.356    +1.307    +1.582    +0.433
datapath          +0.247    +0.137    +0.210    +0.046
================  ========  ========  ========  ========

The worst paths at 10.0 ns: on the base the core's issue stage
(``u_core.ex_rs2[3]`` into ``u_core.ex_rs2_value[25]``, datapath) and the
instruction memory's fetch select (``u_core.mem_rd[2]`` into
``u_imem.u_gate0``, gate enables); on the change order the same
``u_core.mem_rd[2]`` reaches the wrap into ``u_ref_addr.s1_addr[7]``
through the prefix network (+0.090 ns by the flow, within sign-off's
+0.155 ns for the level). The flow's extraction reads lower than
sign-off's, as in trial T3 (section 3).


5 Change order at 10.0 ns
=========================

The change order replayed on the 100 MHz base with the same script and
rules as at 83.3 MHz. Sign-off's ``frozen`` counted 277 cells added and 20
moved (297 against the goal of at most 400), with 25 removed, 51 resized
and 1,846 nets rerouted; ports, pins, pin order, outline, clock tree, via4
and met5 had no change, and the clock tree's eight allowed changes are the
RING_DEPTH flops. The edit script found 159 new cells and 24 moved pins
before repair. The eight flops joined the leaf reserved for them, 129 ps
ahead of the register mean at ss, at 0.160 ns of slew::

    u_regs.ring_depth\[6\]$_DFFE_PP_   clknet_0_clk_match_datapath_sw_reserve_out ... 20    0.160   -129.0    -46.3
    Register mean of clk: 4.103 ns at ss, 1.442 ns at ff
    New flop leaves: within the bound
    8 new flops, 1382 clock buffers (base 1382), 5761 flops in chains, 78 of 78 spare flops on ungated leaves
    PASS: every macro and every special wire and via as in the base

The change order keeps the base's port-register skew within 0.8 ps
(159.3 against 158.5 ps at ss). Its worst class by the flow's extraction
is the datapath (+0.046 ns) and the wrap (+0.090 ns); sign-off gives the
level +0.155 ns (design review SG-2). In the base the wrap's class, from
``u_fill.read_slot`` into ``u_ref_addr.s1_addr``, kept +1.532 ns, against
+2.174 ns in trial T3.

6 Own checks
============

The own checks ran after each sign-off run. A selection of their lines,
on the 100 MHz levels::

    equiv: 5_place.v against RTL EQUIVALENT (exit 0) in 4 s
    pin-check: PASS on build/innsbruck_me_100/final/final.def
    pin-check-bad: PASS, the check failed on build/innsbruck_me_100/check/bad_pin.def as it must
    check-reset-timing: PASS on build/innsbruck_me_100/final, slow corner: worst setup slack 0.527 ns, 0 failures; fast corner: worst hold slack 0.354 ns, 0 failures
    skew-check: PASS on build/innsbruck_me_100
    scan-shift final.v: PASS: 5753 flops in 9 chains, memories unchanged, no macro written from the exit on
    reset-mutants: PASS, 26 of 26 caught
    power-mutants: PASS, 44 of 44 caught
    check-reset-timing: PASS on build/innsbruck_me_100_eco/final, slow corner: worst setup slack 0.510 ns, 0 failures; fast corner: worst hold slack 0.354 ns, 0 failures
    skew-check: PASS on build/innsbruck_me_100_eco
    rclk-walk: PASS, 19 runs on base eco, rclk 50.3 ns against clk 10.0 ns, 9 s
    rclk-walk-bad: PASS, rclk at 50.0 ns stayed at one phase of clk and failed as it must

The failing ones on the 100 MHz base::

    FAIL: trunk net clk_trunk_north_out runs along the read-bus strip (28.06 1033.70 1982.60 1093.70) in 1 horizontal segment, the first on met3 at (599.93 1035.23 682.03 1035.54)
    FAIL: trunk net clk_trunk_south_out runs within 5.0 um of the box of spare_5 (1138.96 620.16 1155.52 628.32) in 3 shapes, the first on met4 at (1150.97 596.12 1151.28 618.57)
    FAIL: trunk net clk_trunk_south_out runs within 5.0 um of the box of spare_1 (1039.14 620.16 1055.24 631.04) in 1 shape, the first on met3 at (1015.06 621.34 1066.40 621.64)
    Floorplan check: 3 failures
    check-floorplan-trunk-bad: FAIL, the check failed on build/innsbruck_me_100/check/bad_trunk.def for another reason
    FAIL: clk network has 1208 buffers and inverters, over the limit of 1000
    check-clock-tree-bad: FAIL, the check failed on build/innsbruck_me_100/check/clock_bad/bad_clock_trunk.def for another reason

The trunk cells stand where they stand on the 83.3 MHz base (all 29 at
the same positions, as are the ten macros and the 991 spare cells); their
wires are routed with the rest. The north trunk net's met3 run under the
north read-bus strip climbs in steps from y = 1002 um at x = 279 um to
1035.2 um between x = 600 and 682 um, 1.5 um into the strip, and back to
1013 um; the south head's net crosses spare cluster 1's box on met3 and
ends 1.6 um below spare cluster 5's. The datapath block below both is
where the global route overflows most. Two attempts were made after the
run, on copies of the release's databases, with scratch scripts that were
not committed:

* the two nets' wires were removed from the routed database and routed
  again incrementally: the global router kept their guides and the
  detailed router drew the same three faults;
* the route stage was run again from the clock stage's database with the
  global router's capacity cut by 80% for every net on met2 to met4 over
  the spare cluster boxes and their 5 um margins, and on met3 in 5 um
  bands along the read-bus strips: three faults again, elsewhere (the
  north net 147 um along the strip's edge, the pin cell's net 225 um
  inside the strip, the south head's net beside spare cluster 16), with
  setup +0.107 ns by the flow's extraction.

Both show that the trunk nets follow the congestion of the datapath
block wherever it pushes them. The third attempt gave the trunk nets the
guides of a global route of the trunk alone, with every other net held
as special and keeping the guides of the full route; first in a scratch
session from the release's global-route database (floorplan check passed,
+0.064 ns by the flow's extraction), then as the flow option
``route(trunk_alone)`` of commit ``ee4429c``, set through a trial's
settings file, on the route stage from the release's clock stage (trial
``g100-tw3``)::

    Trunk: 8 nets guided by a route of the trunk alone, 37877 nets kept their guides
    [INFO DRT-0199]   Number of violations = 0.
    Round 2 kept: setup slack 0.121, total 0.000, hold slack 0.085, pins at or over limits 0.
    Clock trunk: 29 cells and 446 wire shapes of 8 trunk nets checked
    Floorplan check: passed

On that trial sign-off's ``slack``, ``electrical``, ``clocks`` and
``routing`` passed (setup +0.220 ns, hold +0.083 ns); its other checks,
the change order on it and the own checks but the floorplan check were
not run. The option is off in both grades: release 1.6 was built without it, and
its layouts and figures stand as recorded. The next release run of the
100 MHz grade can take it; until then the check stays open on this
level, with no pending row, since its cause is found.

The change orders' scan-shift run failed in ``rel-14`` on both grades for
a reason of the make includes (section 9) and was run again at commit
``903f276`` on the unchanged layouts in the same clones, where it passed::

    scan-shift final.v: PASS: 5761 flops in 9 chains, memories unchanged, no macro written from the exit on

On the four 83.3 MHz revisions every own check passed as in ``rel-11``,
with the change order's scan-shift run likewise run again at ``903f276``;
the new pin check passed on the 83.3 MHz base (179 pins as in the table)
and its damaged copy failed as it must. ``make signoff`` runs the
floorplan check on the bases alone.

7 Views and design review
=========================

``make views`` built and checked the hand-off views of all six levels in
the clones, each from its own layout folder and each timing model in a
session with one corner loaded. The models' clock-to-output at
``res_data[0]`` against flat timing (late), and the flat timing of the
netlist without supply pins in the func mode:

==========  ===============  ===============  ================  ===============
Level       Model / flat ss  Model / flat ff  Setup, hold ss    Setup, hold ff
            (ns)             (ns)             (ns)              (ns)
==========  ===============  ===============  ================  ===============
B           4.939 / 4.937    1.685 / 1.684    0.249, 0.370      4.169, 0.083
C           4.969 / 4.967    1.692 / 1.692    0.211, 0.370      4.170, 0.083
B+F         4.939 / 4.937    1.685 / 1.684    0.249, 0.370      4.169, 0.083
C+F         4.968 / 4.967    1.692 / 1.692    0.214, 0.370      4.170, 0.083
B100        5.083 / 5.081    1.730 / 1.729    0.138, 0.358      2.992, 0.078
C100        5.103 / 5.101    1.734 / 1.734    0.046, 0.358      2.990, 0.077
==========  ===============  ===============  ================  ===============

The 100 MHz views carry the 10.0 ns constraints. Their abstract has the
pins of the 83.3 MHz base's (181 pins, east met3 34, south met2 79, west
met3 66). The integration notes take both grades' tables from these
views.

Design review SG-1 to SG-6 are covered as its section 8 lists: SG-1 by
sign-off's port budgets (``constrained`` and ``slack`` passed on both
100 MHz levels with 5.4 and 4.8 ns) and the fill class of the class
tables (+0.559 ns on B100); SG-2 by T1's full change-order trial and the
routed C100 (wrap +0.090 ns, RING_DEPTH read +1.984 ns, sign-off +0.155
ns); SG-3 by the class tables at the clock stage beside the routed ones
(section 3); SG-4 by the reset check on both levels (section 6); SG-5 by
the integration notes' budget table; SG-6 by the rclk walk on both levels
(19 runs, all ten phase bins) and its failing runs.

8 Items left open by release 1.5
================================

Cause of the halved hold buffers. Release 1.4 (rebuilt from ``30b0bd4``)
and release 1.5 (``rel-11``) have the same netlist, placement and scan
chains, so the same endpoints were compared. Every hold buffer was traced
to the pin it feeds, and the worst hold path of every endpoint was timed
at ff in both modes on both finished bases. Scan links, a flop's Q into
the next flop's scan input, account for 454 of the 488 buffers that went:

====================================  ==============  ==============  ==========================
Buffered endpoints                    Endpoints       Buffers         Net skew at ff on 1.4's
                                      1.4 / 1.5       1.4 / 1.5       endpoints, 1.4 / 1.5 (ns)
====================================  ==============  ==============  ==========================
Scan links, Q to scan input           544 / 250       786 / 332       +0.137 / +0.044
Fill port to data input               50 / 56         89 / 65         +0.154 / +0.181
Register to data input                57 / 60         76 / 66         +0.153 / +0.024
Macro inputs, gates, resets, ports    0 / 0           0 / 0
====================================  ==============  ==============  ==========================

Net skew is capture less launch clock delay plus the pessimism removal,
as the hold check sees it (medians). The cause is not a smaller nominal
skew, since release 1.5's registers spread wider at ff (593 against 146
ps). It is the derate pessimism on the part of the clock paths that two
flops do not share: release 1.4's links parted high in a 14-level tree of
1.63 ns, and the 0.95 and 1.05 derates on the rest added a median 118 ps;
release 1.5's links share more of a 1.09 ns tree, which leaves 43 ps, and
451 of the links that release 1.4 buffered need no buffer. Release 1.5
buffers 160 other links, which cross leaves with about 0.10 ns of real
skew. One link in both releases::

    1.4  pair_sum_q[1][2] -> pair_sum_q[0][7] scan input: launch 1.637,
         capture 1.857, pessimism removal -0.088 ns, hold buffer hold8325
    1.5  same link: launch 1.272, capture 1.389, removal -0.095 ns, none

Not measured: the timing that hold repair saw at global route, the hold
at ss, and the change orders, whose buffers were mapped by pin only.

Split of the clock budget's 0.90 ns. Four single-corner sessions on
``rel-11``'s base timed the register mean as ``make clock-budget`` does,
midway between early and late arrival:

===========================  =============  =============
Constraints                  ss (ns)        ff (ns)
===========================  =============  =============
Derates and driving cell     3.930          1.386
Derates off                  3.930          1.386
Driving cell off             3.032          1.085
Both off                     3.032          1.085
===========================  =============  =============

The whole 0.898 ns at ss (0.301 ns at ff) is the ``buf_2`` that the
constraints put on ``clk``: it takes 0.58 ns to drive the port net's
0.104 pF, and its 0.81 ns slew slows the first trunk cell from 0.43 to
0.75 ns. The derates cancel in a midway mean; the late arrival alone
would add 0.152 ns. Specification section 12.4 now says so. The derates
were removed with ``unset_timing_derate`` rather than a copy of the
constraints without them.

Duplicates. Seven of the eight pairs that ``duplicates`` listed since
release 1.4 were true copies and were merged (commits ``c79836b`` and
``de43c8a``): the two scripts that damage a DEF share ``tests/def_edit.py``,
the three failing-copy floorplan targets share one make define, the
floorplan check's cluster box is one proc, and the checks that open a
finished layout's timing share ``read_final_timing`` and ``fail`` in
``flow/route_settings.tcl``. Every affected check and failing copy gave
byte-identical output before and after on ``rel-11``'s layouts. The via
lookups of the floorplan check and the metal-only change stay apart: one
labels report lines by the via's name, the other compares routing levels
by its top layer. The pairs that this release added were merged as well
(``read_corner_scene`` for the one-corner sessions, one define for the
rclk walk's failing runs), except the monitor's range tracking of its two
clocks, which is alike in shape only. ``duplicates --change --base
0558436`` lists two pairs at the end of this release: that monitor and the
generated pin table ``flow/pins.tcl``, whose rows share one shape.

9 Failures on the way
=====================

The first release attempt of this release, ``rel-12`` at commit
``4e997b4``, built the 83.3 MHz base with trial T3's flow (setup repair at
an area of 20 per 1% of the period and high effort, traded scan-chain
ends) and was stopped once sign-off had failed it on two checks: a data
slew of 1.877 ns at a gate input in the instruction memory's wrapper
(``u_imem``), behind a repair buffer (``electrical``) and a clock slew of 161 ps at tt on 32 register clock
pins of the vector register file (``clocks``). Commit ``23edbf9`` made
both settings apply to the 100 MHz grade alone, and ``rel-13`` then
rebuilt the four 83.3 MHz revisions figure for figure as in ``rel-11``.

CI at commit ``a509231`` compared the lock in a run of its own, which in
a clean clone without the locked files beside it has nothing to compare
and fails; from commit ``eab1019`` the lock is compared within the bench
runs of each configuration. The change order's bench took 600 ns as 50
core periods in its ``ring_regs`` case, true at 12.0 ns alone, and failed
at 10.0 ns (``RUN`` last read as 1 at step 0), found by the rclk walk's
run of the 100 MHz change order and fixed in commit ``9b76078``. Trial
T2's chains of 837 to 212 flops, T4 and T5 are given in section 3.

The second release attempt, ``rel-13`` at commit ``2fef641``, passed
every check of the sign-off command but the die-area goal on the 83.3 MHz
base (figure for figure as ``rel-11``), the STATUS fix on it and the
100 MHz base and change order. Its views then showed the 100 MHz base's
``clk`` pin at 612.3 um, where the 83.3 MHz base has it at 608.3 um: 123
of the 179 signal pins stood elsewhere, since the pin placer orders the
pins by the netlist, which differs between the grades, and no check
compared the grades' pins. The run was stopped. Commit ``9cdf230`` places
the 100 MHz grade's pins from a table of the 83.3 MHz base's pins and adds
the own check ``make pin-check`` (with its failing copy), which ``make
signoff`` runs on both bases; on ``rel-13``'s 100 MHz base it fails on the
123 pins, as it must.

In ``rel-14`` itself the change orders' scan-shift run failed on both
grades. Since commit ``cc3867a`` the base folder of the make includes
defaults to ``BUILD``, which that run sets to the change order's source
folder; the run therefore took the change order's folder as its base,
started the base's stages in it and failed at the replay. The finished
layouts were not changed: the replay's route database was rebuilt from
the right base by the next check with the same content hash, and the
finish stage did not run again. A hand-run growth report with the change
order's folder as its layout folder started the same chain in the
100 MHz clone and was stopped; its edit list was written again, byte for
byte as the one the replay had used, before any stage read it. Commit
``903f276`` passes the calling make's layout folders to those runs, and
the scan-shift runs were repeated at it (section 6). The metal-only
fixes' runs had the same variables: the base's fix ran before the change
and passed, since its start folder does not follow ``BUILD``; the change
order's fix ran after the clone had taken ``903f276`` and passed.

10 Not checked
==============

* The floorplan check (trunk cells and wires, CK-6) runs on the bases in
  ``make signoff``; it was not run on the change orders and fixes of this
  release. Their trunk wiring is the base's, frozen by sign-off's
  ``frozen`` (via4 and met5 unchanged) but not by layer below.
* The worst shift-mode path at 10.0 ns was not read.
* The rise of the 100 MHz base's overflow from 2,864 to 4,037 tracks was
  not separated between the pin table and the rest of the layout.
* The one-cycle difference in the bench's search cycles between the
  grades was not traced.
* The flow's extraction and sign-off's differ by 0.06 to 0.11 ns on the
  100 MHz levels' worst paths; the difference was not traced.
* Sign-off's ``rtl`` check rests 97 (83.3 MHz) and 98 (100 MHz) of 17,920
  compare points on random simulation, as it states; ``make equiv``
  proves each placed netlist against the RTL.

11 Known weaknesses
===================

Each with its record. The 100 MHz grade adds the first five.

* The 100 MHz levels have 1,208 ``clk`` buffers and inverters against the
  clock tree check's 1,000 (``signoff/pending``, specification section
  13.4). On the same layouts ``check-clock-tree-bad`` fails for a second
  reason, the count, beside the moved trunk cell that it looks for; it is
  listed as a miss, not changed.
* On the 100 MHz base two routed trunk nets enter the keep-out margins
  that the floorplan check holds them to (sections 1 and 6). With
  ``route(trunk_alone)`` off, the router places trunk wires with the rest,
  so a congested datapath can move them on any later layout.
* The rclk walk leaves out the locked bench's ``ring_regs`` case, which
  places an access a whole number of core periods after ``RUN`` and does
  not hold at 50.3 ns (design review SG-6).
* On trial T3's change order the flow's extraction read +0.063 ns on one
  path where sign-off's read +0.239 ns; the difference was not traced
  (section 3).
* The pin table is written from the 83.3 MHz base; a change to that
  grade's pins needs ``make pin-table`` and a new 100 MHz layout, which
  ``make pin-check`` on both bases enforces.
* While EBREAK drains, the base and C show neither RUNNING nor HALTED for
  two core cycles, as the interface states (``runs/status-fix.rst``).
* Edit lists come from random simulation of two netlists; the equivalence
  proof of each routed netlist establishes the change
  (``runs/status-fix.rst``).
* The spare grid follows release 1.1's module boxes, with 41 clusters in
  the datapath (review SC-6), and the edit script does not use the two
  ``rclk`` spare flops (``runs/release-1.3.rst``).
* The status test times a register read no earlier than 25 core cycles
  after a host write (``runs/status-fix.rst``).
* ``me_regs`` stands about 900 um from the change order's area, not beside
  ``me_ref_addr`` (``runs/release-1.1.rst``).
* The routed repair acts only on broken slew limits (``runs/routing.rst``).
* A core reset in phase 1 of a register write, after the core has acted,
  can repeat the write after ``reg_ack`` (2 of 131 ``reg_reset`` cases),
  as interface section 4.2 allows (design review PR-2).
* The result output gate is open in nearly every workload cycle
  (``runs/release-1.3.rst``).
* The clock-gating monitor, the reset cases and their mutants run on the
  RTL; the netlists rest on sign-off's gate-level bench runs and the
  equivalence proofs (``runs/release-1.4.rst``).
* The reset of three pipeline valid flags is masked by RUN at every port
  and is seen only by the reset cases' value check
  (``runs/release-1.4.rst``).
* ``duplicates`` lists the directed benches' copies of the locked bench's
  port tasks, the alike small netlists of ``make metal-cases`` and the
  rclk monitor's range tracking of its two clocks (alike in shape only).
