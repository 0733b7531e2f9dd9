.. ===========================================================================
.. release-1.5.rst : clock structure designed from the floorplan, release run
.. ===========================================================================

=====================================
Innsbruck-ME release 1.5 run
=====================================

1 Run
=====

Release 1.5 is commit ``0558436``. Run ``rel-11`` cloned the repository at
that commit into an empty folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` from 21:32 to 22:30 UTC, which
rebuilt the base from the RTL to GDS with the clock structure of
specification section 12 and ran the sign-off command and the own checks on
it, then the change order and the base's STATUS fix side by side, then the
change order's fix, each followed by the command and its own checks. No
step of it failed. ``signoff run --release`` and ``make views`` followed on
each revision in the same clone as soon as its sign-off run had ended, at
most two release bars at a time. The clone had no copy of the locked files
beside it, so its ``lock`` check had nothing to compare; ``signoff run
--only lock`` passed on all four configurations in the working checkout,
where the lock is compared (section 9).

The verdicts were::

    SIGNOFF OPEN innsbruck_me (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-eco (not signed off): 28 passed; open: goals;
    not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-metal (not signed off): 28 passed; open: goals;
    not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-eco-metal (not signed off): 28 passed; open:
    goals; not applicable: lock, rebuilt, levels, faults, record

    release: SIGNOFF FAIL innsbruck_me (not signed off): 28 passed;
    failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-eco (not signed off): 29 passed;
    failed: goals; not applicable: lock, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-metal (not signed off): 29 passed;
    failed: goals; not applicable: lock, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-eco-metal (not signed off): 29
    passed; failed: goals; not applicable: lock, rebuilt, levels, faults

In each revision the one failing item of ``goals`` is the die area
(3,465,600 um2 against at most 2,790,000), as in every release; the power
goal (at most 118.0 mW), the change order's 400-cell goal and the fixes'
goal of no cell changed passed. At the release bars sign-off counts
mutants caught by the locked bench alone: 26 of 30 (86.7%, at least
85), with the same four survivors as in release 1.4; ``make signoff``'s
own runs of the command, with the extra bench's directed cases, caught
all of them (100%). The last release bar and views ended at 22:48 UTC; nothing in
the clone had changed but the figures file that ``--record`` writes and
the layout picture of ``make picture-final``, both copied into this
commit.

2 Targets
=========

The targets of section 3 of the release's issue, on every revision unless
noted. B is the base, C the change order, B+F and C+F each with the STATUS
fix.

=================================================  ======================  ========================================  ======
Target                                             Limit                   Result (``rel-11``)                       Status
=================================================  ======================  ========================================  ======
Mean register insertion at ss, integration         at most 3.5 ns          B 3.032, C 3.035, B+F 3.032,              met
notes' measure                                                             C+F 3.035 ns
Macro clock pins from the register mean            within 3% (360 ps)      -139 to +54 ps at ss, -51 to +17 ps at    met
                                                   at both corners         ff on B (``make clock-budget``)
``clk`` tree buffers and inverters                 at most 1,000           970 on each revision (2,236)              met
Clock network power, base                          below 10.06 mW          8.07 mW                                   met
Port-register skew                                 2.00% at both corners,  B 1.33% / 0.47%, C 1.24% / 0.45%,         met
                                                   base at most 1.5%       B+F as B, C+F 1.24% / 0.45%
Setup, func, ss                                    at least +0.10 ns       +0.341 (B), +0.339 (C) ns                 met
Hold, ss and ff, both modes                        no violation            worst +0.074 ns at ff                     met
Reset assertion check                              pass                    passed on all four                        met
Workload power                                     at most 118.0 mW        100.72 (B), 100.88 (C) mW                 met
Overflow after repair at global route              at most 2,371 tracks    B 1,921 tracks on 1,708 edges             met
Clock tree check in ``make signoff``               fails on release 1.4    passes on all four; fails on release      met
                                                   and a damaged copy      1.4's base and change order and on the
                                                                           base with a trunk cell moved
=================================================  ======================  ========================================  ======

The change order's global route is the incremental one of its replay (36
tracks on 35 edges after repair); the fixes reroute four and six nets on
their bases' routes. Where release 1.4's overflow stood and why it rose
from 829 tracks in release 1.3 is given in ``runs/clock-structure.rst``,
section 4.

The clock tree check was run on release 1.4's layouts rebuilt from commit
``30b0bd4`` in a scratch clone (8 threads, as in ``rel-8``; the base's cell
area of 382,678 um2, its 2,236 clock buffers and its overflow of 2,371
tracks on 2,064 edges equal ``rel-8``'s)::

    FAIL: clk network has 2236 buffers and inverters, over the limit of 1000
    FAIL: mean register insertion at ss 4.537 ns, over the limit of 3.5 ns
    Clock tree check: 2 failures, 0 of them not judged

The change order of release 1.4 failed the same two limits (4.550 ns). On
the base of ``rel-11`` the damaged copy failed as it must::

    FAIL: clk_trunk_root_west at (951.040, 1009.120), 20.000 um from its planned (931.040, 1009.120)
    check-clock-tree-bad: PASS, the check failed on build/innsbruck_me/check/clock_bad/bad_clock_trunk.def as it must

3 Clock tree before and after
=============================

Insertion from the ``clk`` pin with an ideal edge at the pin, no derates
and each corner's extraction, as the integration notes measure it (``make
check-clock-tree``, min / mean / max in ns). Release 1.4's figures are
those of its layouts rebuilt from ``30b0bd4`` (section 2). The fixes have
their bases' trees to within 1 ps.

============================  ======================  ======================  ======================  ======================
Figure                        B 1.4                   B 1.5                   C 1.4                   C 1.5
============================  ======================  ======================  ======================  ======================
Registers, ss                 4.381 / 4.537 / 4.812   1.959 / 3.032 / 3.594   4.392 / 4.550 / 4.830   1.961 / 3.035 / 3.597
Registers, ff                 1.573 / 1.627 / 1.719   0.696 / 1.085 / 1.289   1.578 / 1.630 / 1.724   0.696 / 1.086 / 1.290
Macro clock pins, ss          4.547 / 4.639 / 4.744   2.896 / 2.971 / 3.087   4.555 / 4.652 / 4.762   2.896 / 2.973 / 3.092
Macro clock pins, ff          1.631 / 1.665 / 1.713   1.034 / 1.059 / 1.104   1.633 / 1.669 / 1.718   1.035 / 1.060 / 1.102
Gate clock pins, ss           2.854 / 3.508 / 4.355   1.592 / 1.954 / 2.710   2.861 / 3.518 / 4.373   1.593 / 1.955 / 2.720
Gate clock pins, ff           1.039 / 1.269 / 1.597   0.597 / 0.741 / 0.988   1.041 / 1.272 / 1.602   0.597 / 0.742 / 0.986
Free / gated registers, ss    4.578 / 4.530           2.931 / 3.049           4.596 / 4.542           2.939 / 3.051
Free / gated registers, ff    1.652 / 1.622           1.054 / 1.091           1.657 / 1.626           1.056 / 1.091
Buffers and inverters         2,236                   970                     2,236                   970
Levels                        14                      10                      14                      10
Clock wire (mm)               203.3                   186.5                   203.6                   186.6
============================  ======================  ======================  ======================  ======================

The means of free registers count the 76 spare flops, 57 of which hang on
buffers of their own ahead of the mean; the port registers among the free
ones are held by the skew check. The 970 cells of release 1.5 are 7 trunk,
22 tap, 2 distribution, 48 matched (the change order's reserved group
among them), 106 trim, 57 spare and 728 leaf buffers, with the 164 gates
apart. Clock wire is the routed centre-line length of the ``clk`` port net
and the nets that its buffers drive (the issue's 196 mm for release 1.4
came from another measure).

4 Figures: before and after
===========================

Release 1.4 (run ``rel-8``) against release 1.5 (run ``rel-11``). Setup,
hold, power and cell counts are sign-off's. Reset slack is the worst over
the endpoint classes of the reset check, port skew the port-register skew of
``make skew-check``. Hold buffers are the cells that hold repair inserted,
counted and measured apart by ``make growth-report``'s classes. Overflow is
the tracks above the adjusted capacity after repair at global route.

==========================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                      B 1.4     B 1.5     C 1.4     C 1.5     B+F 1.4   B+F 1.5   C+F 1.4   C+F 1.5
==========================  ========  ========  ========  ========  ========  ========  ========  ========
Sign-off verdict, passed    OPEN, 27  OPEN, 27  OPEN, 28  OPEN, 28  OPEN, 28  OPEN, 28  OPEN, 28  OPEN, 28
Reset slack, ss setup (ns)  +0.962    +0.899    +0.934    +0.871    +0.962    +0.899    +0.934    +0.871
Reset slack, ff hold (ns)   +0.358    +0.360    +0.358    +0.360    +0.358    +0.360    +0.358    +0.360
Port skew, ss (ps)          149.8     159.1     157.4     148.8     149.7     159.1     156.9     149.0
Port skew, ff (ps)          69.0      56.8      70.7      54.1      not kept  56.8      not kept  54.2
Free / gated, ss (ps)       150/100   159/148   157/105   149/149   not kept  159/148   not kept  149/149
Free / gated, ff (ps)       69/32     57/50     71/34     54/51     not kept  57/50     not kept  54/51
Setup, func, ss (ns)        +0.505    +0.341    +0.365    +0.339    +0.505    +0.341    +0.369    +0.339
Setup, shift, ss (ns)       +4.317    +4.123    +3.046    +2.600    +4.317    +4.123    +3.046    +2.600
Hold, ff (ns)               +0.068    +0.075    +0.065    +0.074    +0.068    +0.075    +0.065    +0.074
Workload power (mW)         102.48    100.72    102.66    100.88    102.48    100.72    102.66    100.88
Clock network (mW)          10.06     8.07      10.10     8.09      10.06     8.07      10.10     8.09
Synthesized cells           25,546    25,546    25,353    25,353    25,362    25,362    25,235    25,235
Placed cells                34,585    32,963    34,860    33,220    34,585    32,963    34,860    33,220
Cell area (um2)             382,678   380,271   384,609   382,213   382,678   380,271   384,609   382,213
Hold buffers                951       463       952       463       951       463       952       463
Hold buffer area (um2)      4,355     2,240     4,359     2,240     4,355     2,240     4,359     2,240
Cells added and moved                           271       265       0         0         0         0
Wire length (mm)            2,687     2,663     2,739     2,714     2,686     2,662     2,738     2,713
Overflow (tracks)           2,371     1,921     -         -         -         -         -         -
Model clk-to-out, ss (ns)   6.478     4.939     6.519     4.969     6.478     4.939     6.519     4.968
Model clk-to-out, ff (ns)   2.256     1.685     2.267     1.692     2.256     1.685     2.267     1.692
Static IR drop              0.27%     0.27%     0.27%     0.27%     0.27%     0.27%     0.27%     0.27%
==========================  ========  ========  ========  ========  ========  ========  ========  ========

Release 1.4's placed cells, hold buffers and skew at ff are those of its
rebuilt layouts (section 2). "Free / gated" gives the worst offset from
the register mean of the 28 free and the 122 gated port registers of
``clk`` apart, by the skew report's table of classes (commit ``170114e``),
which was run after the release on the layouts of ``rel-11`` and on
release 1.4's rebuilt ones. In release 1.4 the free port registers came
late and the gated ones early; in release 1.5 the free ones come up to
159 ps early and the gated ones up to 149 ps late. "not kept" marks a figure that the release 1.4
record does not give and that was not measured again. Placed
cells are every cell but taps, fill and decap, the ten macros aside.

The tree shrank from 2,236 to 970 buffers and its mean insertion at ss
from 4.54 to 3.03 ns, and the clock network's power fell by 2.0 mW. Hold
buffers halved (951 to 463), and cell area fell by 2,400 um2 on the base;
the cause of the hold buffers' fall was not studied. Setup fell by 164 ps
on the base, to +0.341 ns, 241 ps over the target. Its worst path runs
from the vector register file's read data (``u_vrf.rdata0[16]``, launched
at 4.47 ns with the late derate) into lane 1's pair sums, whose gate hangs
on the north-west quarter's tap, the earlier of the two by the region
means (2.99 against 3.08 ns); it was read, not changed. The change order
keeps its base's setup within 2 ps, against 140 ps in release 1.4. The
port-register skew rose by 9 ps on the base, to 1.33%, within the base's
limit of 1.5%, and fell by 9 ps on the change order. The models'
clock-to-output at ss fell by 1.54 ns with the insertion delay. The
overflow after repair fell from 2,371 to 1,921 tracks.

5 Change order and STATUS fix
=============================

The change order replayed on the base with its window wrap as a prefix
network. Sign-off counted 256 cells added and 9 moved (265 against the
goal of at most 400), with 23 removed and 31 resized. The eight RING_DEPTH
flops joined the leaf reserved for them (specification section 12.3,
design review CK-3 and CK-12), 55 ps ahead of the register mean at ss::

    flop                               leaf                                       loads  slew_ns    ss_ps    ff_ps
    u_regs.ring_depth\[5\]$_DFFE_PP_   clknet_0_clk_match_datapath_sw_reserve_out    20    0.171    -55.0     -3.7
    u_regs.ring_depth\[6\]$_DFFE_PP_   clknet_0_clk_match_datapath_sw_reserve_out    20    0.171    -55.4     -3.9
    Register mean of clk: 3.933 ns at ss, 1.387 ns at ff
    New flop leaves: within the bound
    8 new flops, 1140 clock buffers (base 1140), 5761 flops in chains, 78 of 78 spare flops on ungated leaves
    PASS: every new flop sits on an ungated base clock leaf and in a scan chain, every spare flop on an ungated leaf
    eco-check-leaves-bad: PASS, the check failed on all 8 new flops as it must

(The leaf column is shortened to the two flops with the extreme
arrivals; the other six read the same leaf, 0.171 ns and -55.0 to -56.1
ps.) The STATUS fix took the same spare cells and rewires as in release
1.4. On the base::

    Edit list: 1 spare cells, 1 new nets, 2 rewired pins, 4 changed nets
      cell    spare_26_buf_0           sky130_fd_sc_hd__buf_4     A=_3412_, X=metal_1
      rewire  u_core._08325_/A2: net813 -> metal_1
      rewire  u_regs._0453_/A1: net813 -> metal_1

On the change order::

    Edit list: 1 spare cells, 1 new nets, 2 rewired pins, 6 changed nets
      cell    spare_16_inv_0           sky130_fd_sc_hd__inv_2     A=_3412_, Y=metal_1
      rewire  u_core._08325_/A2: net813 -> eco_net_278
      rewire  eco_157/A2: _4802_ -> metal_1

Sign-off's ``frozen`` found no cell added, moved, removed or resized on
either fix, and counted 4 nets rerouted on the base's fix and 6 on the change order's.

6 Own checks
============

The own checks ran after each sign-off run, and every one passed; the log
of ``make signoff`` holds no failed step. A selection of their lines::

    equiv: 5_place.v against RTL EQUIVALENT (exit 0)
    Floorplan check: passed
    check-floorplan-trunk-bad: PASS, the check failed on build/innsbruck_me/check/bad_trunk.def as it must
    check-reset-timing: PASS on build/innsbruck_me/final, slow corner: worst setup slack 0.899 ns, 0 failures; fast corner: worst hold slack 0.360 ns, 0 failures
    skew-check: PASS on build/innsbruck_me
    check-clock-tree: PASS on build/innsbruck_me
    scan-shift final.v: PASS: 5753 flops in 9 chains, memories unchanged, no macro written from the exit on
    reset-x: PASS on the RTL and the synthesized netlist
    reset-mutants: PASS, 26 of 26 caught
    power-mutants: PASS, 44 of 44 caught
    eco-equiv: final.v against the changed RTL EQUIVALENT (exit 0) in 3 s
    check-reset-timing: PASS on build/innsbruck_me_eco/final, slow corner: worst setup slack 0.871 ns, 0 failures; fast corner: worst hold slack 0.360 ns, 0 failures
    skew-check: PASS on build/innsbruck_me_eco
    check-clock-tree: PASS on build/innsbruck_me_eco
    PASS: every held net, cell, pin and special wire as in the base
    check-clock-tree: PASS on build/innsbruck_me_metal
    eco-metal-equiv: final.v against the fixed change order RTL EQUIVALENT (exit 0) in 3 s
    check-reset-timing: PASS on build/innsbruck_me_eco_metal/final, slow corner: worst setup slack 0.871 ns, 0 failures; fast corner: worst hold slack 0.360 ns, 0 failures
    skew-check: PASS on build/innsbruck_me_eco_metal
    check-clock-tree: PASS on build/innsbruck_me_eco_metal

``make signoff`` runs the floorplan check, with its trunk cells and
wires (CK-6), on the base alone. It was run by hand on the finished
layouts of the other three revisions of ``rel-11`` after the release, and
passed on each (29 trunk cells, 359 to 371 wire shapes of 8 trunk
nets)::

    Clock trunk: 29 cells and 371 wire shapes of 8 trunk nets checked
    Floorplan check: passed

The skew report lists the fill and result gates apart from the port
registers: their clock pins stand 1.22 and 0.88 ns ahead of the register
mean at ss, and their enables are timed by the gating check. The power
breakdown found each part equal to sign-off's figure within 0.01 mW on
every revision. The best-cost gate trial (design review PR-10) took
``spare_1_nor2_0`` and ``spare_1_inv_0`` on the finished base, and
sign-off's ``slack`` passed 45 of 45 items on it, with +4.183 ns of gating
setup at ss and +0.865 ns of hold at ff.

7 Views
=======

``make views`` built and checked the hand-off views of all four revisions
in the clone, each from its own layout folder and each timing model in a
session with one corner loaded. The models' clock-to-output at
``res_data[0]`` against flat timing (late) and the flat timing of the
netlist without supply pins in the func mode were:

==========  ===============  ===============  ================  ===============
Revision    Model / flat ss  Model / flat ff  Setup, hold ss    Setup, hold ff
            (ns)             (ns)             (ns)              (ns)
==========  ===============  ===============  ================  ===============
B           4.939 / 4.937    1.685 / 1.684    0.249, 0.370      4.169, 0.083
C           4.969 / 4.967    1.692 / 1.692    0.211, 0.370      4.170, 0.083
B+F         4.939 / 4.937    1.685 / 1.684    0.249, 0.370      4.169, 0.083
C+F         4.968 / 4.967    1.692 / 1.692    0.214, 0.370      4.170, 0.083
==========  ===============  ===============  ================  ===============

These use the layout tool's extraction; sign-off's own extraction gave the
slack of section 4. The integration notes take their tables from the
base's views (``make views-figures``); their pin table of release 1.4 gave
positions of an earlier layout (``clk`` at 676.3 um where release 1.4's
layout, like this one, has it at 608.3 um), and now follows the views.

8 Failures on the way
=====================

The first release attempt on this structure, ``rel-9``, is recorded in
``runs/clock-structure.rst``. The second, ``rel-10`` at commit ``bc6bc63``,
ran ``make signoff`` through all four revisions: the base reproduced trial
``ck-17`` to the last digit, every revision passed every check of the
sign-off command but the die-area goal, and the base's release bar failed
on that goal alone. But ``make eco-check`` failed on the change order::

    u_regs.ring_depth\[5\]$_DFFE_PP_   clk_spare_spare_3_dff_0_out   clk_spare_spare_3_dff_0 (clkbuf_8)   7   0.212   -462.6   -161.1
    FAIL: u_regs.ring_depth\[5\]$_DFFE_PP_ clock slew 0.212 ns over the leaf bound of 0.180 ns
    u_regs.ring_depth\[0\]$_DFFE_PP_   clk_spare_spare_51_dff_0_out  clk_spare_spare_51_dff_0 (clkbuf_8)  3   0.207   -548.8   -170.9
    New flop leaves: 8 failures

The replay had taken two spare flops' own buffers, which hang on tap nets,
as leaves, and found no leaf below a trimmed matched stage, since it
walked up through clock buffers alone. With both mended, the leaves that
pass the change order's area still had no room within 0.18 ns at ss (0.21
to 0.36 ns by the placement estimate with one more flop). Commit
``0558436`` gives the twelve free registers nearest the area a matched
group of their own (CK-12); a trial of it in a scratch clone passed
``make eco-check`` before ``rel-11`` started. Sign-off itself had passed
the change order of ``rel-10``, whose clocks check (150 ps at tt) passed
with the 0.21 ns at ss. The own check's bound of 0.18 ns was kept.

The port-register step of specification section 11.4 moved 51 port
registers on the base of ``rel-11``. To see whether the new tree still needs it, trial ``ck-18`` (commit
``c0df1e3`` with the step's window set to 100 ns, so that it moves none)
built the base again in a scratch clone: the skew check then read 234.6
ps (1.96%) at ss, at ``u_core.wb_vector_word[23]``, free and early,
against the base's limit of 1.5%, with 919 buffers (970 with the step)
and a mean insertion of 3.039 ns. The step stays.

9 Open and not checked
======================

The die-area goal is open on all four revisions (``die-steps.rst``), as in
every release. ``signoff run --only lock`` passed on all four configurations
in the working checkout at ``0558436`` with this record's documents not
yet committed; they change no locked file. The
reset cases, the clock-gating monitor and their mutants ran on the RTL of
the base and of the change order; the netlists rest on sign-off's
gate-level runs of the bench, the directed cases of the extra bench and
the equivalence proofs. The macro figures rest on typical-only views and
are estimates. DRC ran without the density rules, and DRC and LVS took the
SRAMs as black boxes. The split of the clock budget's 0.90 ns between the
derates and the clock port's driving cell (specification section 12.4)
was not measured. Setup on the base fell by 164 ps against release 1.4
and the paths that bind it were read but not changed. The clock report's free-register means count the spare
flops. The clock tree check's plan
comparison covers the trunk and tap cells, not the matched, trim and leaf
buffers, which the tree builder and the trims place. ``duplicates``
against release 1.4 lists eight pairs that this release's commits added:
the two scripts that damage a DEF for the floorplan check's failing
copies, the failing-copy targets of ``tools/spares.mk``, and the lines
that open a routed layout with its extraction in several checking
scripts; none was merged.
