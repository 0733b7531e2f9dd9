.. ===========================================================================
.. release-1.4.rst : synchronous core reset and release run
.. ===========================================================================

=====================================
Innsbruck-ME release 1.4 run
=====================================

1 Run
=====

Release 1.4 is commit ``30b0bd4``. Run ``rel-8`` cloned the repository at
that commit into an empty folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``, which rebuilt the base from the
RTL to GDS and ran the sign-off command and the own checks on it, then the
change order and the base's STATUS fix side by side, then the change
order's fix, each followed by the command and its own checks. ``signoff run
--release`` and ``make views`` followed on all four revisions in the same
clone, as told below. The clone had no copy of the locked files beside it, so its ``lock`` check
had nothing to compare; ``signoff run --only lock`` passed on all four
configurations in the working checkout at commit ``18899d9``, where the
lock is compared.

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

``make signoff`` ran from 01:26 to 03:39 UTC, 2 h 13 min, and no step of it
failed. In each revision the one failing item of ``goals`` is the die area
(3,465,600 um2 against at most 2,790,000); the power goal (at most 118.0
mW), the change order's 400-cell goal and the fixes' goal of no cell
changed passed. At the release bars sign-off counts mutants caught by the
locked bench alone: 26 of 30 (86.7%, at least 85), whose four survivors
(the register port's test-mode bypass, a register-file bit, the fill
buffer's reference hold and its fetch row compare) the directed cases of
the extra bench catch.

The run script was stopped once the base, the change order and the base's
fix had passed sign-off, and their release bars and views were started by
hand beside the change order's fix, which followed when ``make signoff``
ended. The first release bar of the base then ended in ``routing`` with
``openroad exited with -9``: the kernel had killed a checker for want of
memory while four release bars and two views shared the 47 GB machine::

    Out of memory: Killed process 10858 (openroad.bin) total-vm:7827612kB, anon-rss:7412860kB

The base's release bar was run again alone beside the change order's fix,
and every check but the goals passed. The last release bar and views ended
at 04:08 UTC, and nothing in the clone had changed but the figures file
that ``--record`` writes.

Two earlier attempts were stopped. Run ``rel-6`` at commit ``6187b66``
passed the base and the change order through the sign-off command with the
figures of ``rel-8`` to the last digit, but two steps of ``make signoff``
failed. The change order's damaged copy (``eco-check-gated-bad``) looked for
the RING_DEPTH flop under its release 1.3 name, which ended in the clear's
``PP0P``, and made no copy. The base's STATUS fix wrote no edit list,
because its chosen rewire would have cut scan chain 2 (``status-fix.rst``).
Commits ``b19882c`` and ``10fb4a0`` fixed both. Sign-off's mutation draw in
``rel-6`` also left one survivor that no run caught, the register port's
test-mode bypass (``me_reset_sync.sv`` line 58, ``~test_mode`` stuck at 1),
since the locked bench never enters test mode. The directed case
``reset_bypass`` (commit ``30b0bd4``) enters a test session by the
documented sequence and checks that ``reg_ack`` falls at once when
``rrst_n`` falls; it fails on that mutant. Run ``rel-7`` at ``10fb4a0`` was
stopped after six minutes to take the case in.

2 Reset: the change and its checks
==================================

Release 1.3 cleared the core domain from a two-stage synchronizer through
the flops' clear pins. Its clock budget report found the assertion reaching
the instruction memory's port-0 select 1.086 ns and a port-1 gate enable
1.079 ns after the next edge at the slow corner (1.21 and 1.22 ns on the
change order), paths that sign-off does not time. Release 1.4 takes the
reset of every core flop through its data input, from a third synchronizer
stage, and resets ``fill_ready`` and ``res_valid`` from the second stage
(specification section 2.2). The only core flops that keep a clear are the
two of the register-request synchronizer. The gates of the ten lane
accumulators and of the tracker's best cost open in reset. The change was
reviewed before layout (design review section 6, RR-1 to RR-8).

The reset assertion check (``make check-reset-timing``) times, one corner a
session, every path from the synchronizer through clear pins and through
the flops that take the reset at their data inputs to every macro input,
gate enable and core output port, setup at ss and hold at ff, and the
synchronized reset net into those data inputs. On release 1.3's layouts,
rebuilt from commit ``7b2fdc6``, it fails as it must, every path found
passing a clear pin::

    macro inputs  synchronizer  slow   setup     -1.086       445    445  u_imem.u_macro/csb0
    FAIL: macro inputs from the synchronizer, slow setup: 44 of 445 endpoints below zero, worst -1.086 ns at u_imem.u_macro/csb0
    gate enables  synchronizer  slow   setup     -1.079       164    164  u_imem.u_gate1.u_cell/GATE
    FAIL: gate enables from the synchronizer, slow setup: 10 of 164 endpoints below zero, worst -1.079 ns at u_imem.u_gate1.u_cell/GATE
    output ports  synchronizer  slow   setup      0.375         2      2  fill_ready

The table gives the worst slack of each endpoint class before and after.
Release 1.3's figures are from the rebuilt layouts of ``7b2fdc6``, whose
base and change order match ``rel-5``; release 1.4's are from ``rel-8``.
In release 1.4 no path to any class passes a clear pin, and each class is
reached from the flops that take the reset, one edge after the synchronizer
(the row "from reset flops").

==========================  ========  =======  =======  =======  =======  =======  =======
Class and start             Corner    B 1.3    B 1.4    C 1.3    C 1.4    B+F 1.4  C+F 1.4
==========================  ========  =======  =======  =======  =======  =======  =======
Macro inputs, synchronizer  ss setup  -1.086   no path  -1.208   no path  no path  no path
Macro inputs, reset flops   ss setup           +1.054            +1.013   +1.054   +1.018
Gate enables, synchronizer  ss setup  -1.079   +4.785   -1.217   +4.767   +4.785   +4.766
Gate enables, reset flops   ss setup           +0.962            +0.934   +0.962   +0.934
Output ports                ss setup  +0.375   +3.599   +0.290   +3.566   +3.599   +3.604
Reset net to data inputs    ss setup           +3.946            +2.873   +3.948   +2.873
Macro inputs                ff hold   +1.178   +0.439   +1.185   +0.439   +0.439   +0.439
Gate enables                ff hold   +1.048   +0.646   +1.108   +0.647   +0.646   +0.647
Output ports                ff hold   +1.144   +0.465   +1.216   +0.466   +0.465   +0.467
Reset net to data inputs    ff hold            +0.358            +0.358   +0.358   +0.358
==========================  ========  =======  =======  =======  =======  =======  =======

What failed on the way:

* The first layout of the synchronous reset (commit ``1ff02f8``) failed
  sign-off's ``crossings``: ``rst_n reaches g_lane[0].u_lane.u_gate_s6.u_cell.GATE,
  which is no flip-flop ... and 333 more``. Synthesis had merged the
  test-mode bypass into an ``a222oi`` with a second ``rst_n`` input that
  ``test_mode`` = 0 does not block. Commit ``67c2cfc`` takes the pin through
  an ``and2`` cell of its own, held at 0 in functional mode, and
  ``crossings`` passed.
* On that layout the change order missed setup by 0.304 ns, and by 0.024
  ns positive on the next, at the S1 row register: the row arrives from
  the issue stage at about 11 ns at the slow corner and the window wrap,
  mapped as a ripple borrow of full adders, took 4.8 ns. Commit ``e76d0bd``
  writes the wrap as an 8-bit prefix network (checked exhaustively against
  the subtraction), and the wrap left the worst paths.
* The base's setup read +0.166 ns by the flow's extraction on the first
  layout and +0.118 ns on the second, with the core's forwarding paths
  launched from late leaves.

3 Port-register skew and the clock tree
=======================================

The own skew report counts every register that a port reaches or is reached
from, the scan-chain ends included, against the mean clock arrival of all
``clk`` registers (specification section 11.4). In ``rel-5`` it read 239.6
ps (2.00%) on the base and 243.0 ps (2.02%) on the change order, at
``u_ref_addr.s6_clear``, a free flop on a short chain beside a lane gate.
Gated and free registers arrived together on the whole. Commit ``0de279b``
moves each port register more than 60 ps off the mean to a nearer leaf
after the tree is built, and the report became a check (``make
skew-check``) on all four revisions, with a copy at a 0.5% limit that must
fail. On release 1.3's change order it fails::

    FAIL: func_slow clk port register skew 243.0 ps (2.02%) over the limit of 2.00%

After the change the check passed on all four revisions of ``rel-8``::

    func_slow   clk  12.00  4.720  4.877  5.151  150  149.8  1.25  2.00  u_core.ex_rs2_value[23]$_DFF_P_/CLK   (B)
    func_fast   clk  12.00  1.698  1.752  1.845  150   69.0  0.57  2.00  u_core.ex_rs2_value[23]$_DFF_P_/CLK   (B)
    func_slow   clk  12.00  4.732  4.889  5.169  150  157.4  1.31  2.00  u_core.ex_rs2_value[23]$_DFF_P_/CLK   (C)
    func_slow   clk  12.00  4.720  4.877  5.151  150  149.7  1.25  2.00  u_core.ex_rs2_value[23]$_DFF_P_/CLK   (B+F)
    func_slow   clk  12.00  4.732  4.889  5.169  150  156.9  1.31  2.00  u_core.ex_rs2_value[23]$_DFF_P_/CLK   (C+F)

The change order on the frozen tree added 7.6 ps at the slow corner,
against 3.4 ps in release 1.3, and the base leaves it 90 ps to the limit
(specification section 11.4). On the base the step moved two port
registers and added no buffer. Sign-off's own port-skew figure fell from
252 to 195 ps on the base. The clock tree has 2,236 buffers against 2,172
in ``rel-5``. On the first layout of the synchronous reset the tree builder
made 3,094 buffers, 16 levels and 284 mm of clock wire from nearly the same
netlist, against 14 levels and 196 mm on the next; the flow's clock tree
is sensitive to small changes of the placement, which this release did not
study further.

4 Figures: before and after
===========================

The table compares each revision of release 1.3 (run ``rel-5``) with release
1.4 (run ``rel-8``). B is the base, C the change order, B+F and C+F each
with the STATUS fix. Setup, hold and power are sign-off's. Reset slack is
the worst over the endpoint classes from the reset check. Overflow is the
tracks above the adjusted capacity after repair at global route.

==========================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                      B 1.3     B 1.4     C 1.3     C 1.4     B+F 1.3   B+F 1.4   C+F 1.3   C+F 1.4
==========================  ========  ========  ========  ========  ========  ========  ========  ========
Sign-off verdict, passed    OPEN, 27  OPEN, 27  OPEN, 28  OPEN, 28  OPEN, 28  OPEN, 28  OPEN, 28  OPEN, 28
Reset slack, ss setup (ns)  -1.086    +0.962    -1.217    +0.934    not run   +0.962    not run   +0.934
Reset slack, ff hold (ns)   +1.048    +0.358    +1.108    +0.358    not run   +0.358    not run   +0.358
Port-register skew (ps)     239.6     149.8     243.0     157.4     not run   149.7     not run   156.9
Port skew, sign-off (ps)    252       195       256       207       252       195       256       206
Setup, func, ss (ns)        +0.378    +0.505    +0.375    +0.365    +0.378    +0.505    +0.375    +0.369
Setup, shift, ss (ns)       +2.652    +4.317    +1.440    +3.046    +2.652    +4.317    +1.432    +3.046
Hold, ff (ns)               +0.099    +0.068    +0.100    +0.065    +0.099    +0.068    +0.097    +0.065
Workload power (mW)         101.71    102.48    101.93    102.66    101.71    102.48    101.93    102.66
Clock network (mW)          10.46     10.06     10.51     10.10     -         10.06     -         10.10
Clock gates                 164       164       164       164       164       164       164       164
Synthesized cells           25,302    25,546    25,245    25,353    25,391    25,362    25,372    25,235
Cell area (um2)             374,385   382,678   376,326   384,609   374,385   382,678   376,326   384,609
Cells added and moved                           273       271       0         0         0         0
Wire length (mm)            2,598     2,687     2,661     2,739     2,598     2,686     2,662     2,738
Static IR drop              0.26%     0.27%     0.27%     0.27%     0.26%     0.27%     0.27%     0.27%
==========================  ========  ========  ========  ========  ========  ========  ========  ========


The fixed revisions of release 1.3 were not timed by the own reset and
skew reports (marked "not run"), and their clock power was not split.

Setup gained 127 ps on the base. The core's forwarding paths, launched
from late free leaves beside the register file's gates, bound the first
layouts of the release at +0.166 and +0.118 ns by the flow's extraction;
on the first placement the port-register step alone raised that to +0.295
ns. The change order lost 10 ps
against release 1.3 but keeps +0.365 ns. Hold fell by 31 ps to +0.068 ns
at the fast corner, on the register port's reset from ``u_reg_reset.stage2``
into the clear of ``reg_ack``, a path this release did not change. Cell area
grew by 8,300 um2 and power by 0.8 mW (other logic 16.62 to 17.43 mW,
registers 9.90 to 10.24), with the reset gates in front of 328 flops among
the added cells, and the power stays 15.5 mW under the goal of at most
118.0 mW. The global route's overflow after repair rose from 829 tracks on 737 edges to
2,371 tracks on 2,064 edges, all with free tracks, and the detailed route
ended with no violation.

5 Change order and STATUS fix
=============================

The change order replayed on the base with its window wrap as a prefix
network. Its edit list gave 161 new cells, 24 moved pins and 23 removed
cells; 80 new cells went into the change order's area and 81 beside the
logic they patch, and repair added 94 and resized 25. Sign-off counted 263
cells added and 8 moved (271 against the goal of at most 400). The eight
RING_DEPTH flops take the reset through their data inputs and joined
ungated leaves::

    8 new flops, 2441 clock buffers (base 2441), 5761 flops in chains, 78 of 78 spare flops on ungated leaves
    PASS: every new flop sits on an ungated base clock leaf and in a scan chain, every spare flop on an ungated leaf

The STATUS fix took one spare buffer and two rewires on the base and one
spare inverter and two rewires on the change order; sign-off ``frozen``
found no cell added, moved, removed or resized on either. On the base::

    Edit list: 1 spare cells, 1 new nets, 2 rewired pins, 4 changed nets
      cell    spare_26_buf_0           sky130_fd_sc_hd__buf_4     A=_3412_, X=metal_1
      rewire  u_core._08325_/A2: net813 -> metal_1
      rewire  u_regs._0453_/A1: net813 -> metal_1

On the change order::

    Edit list: 1 spare cells, 1 new nets, 2 rewired pins, 6 changed nets
      cell    spare_16_inv_0           sky130_fd_sc_hd__inv_2     A=_3412_, Y=metal_1
      rewire  u_core._08325_/A2: net813 -> eco_net_278
      rewire  eco_157/A2: _4802_ -> metal_1

Sign-off counted 4 nets rerouted on the base and 6 on the change order.

Both fixed netlists are equivalent to their fixed RTL, and their timing
through the changed nets is given in ``status-fix.rst``.

6 Own checks
============

The own checks ran after each sign-off run, and every one passed; the
log of ``make signoff`` holds no failed step. A selection of their lines::

    equiv: 5_place.v against RTL EQUIVALENT (exit 0) in 8 s
    Floorplan check: passed
    check-floorplan-bad: PASS, the check failed on build/innsbruck_me/check/bad_spares.def as it must
    Select fan-in: 10 macros, 20 chip selects, 20 gate enables, 0 macro clock pins without a gate
    check-select-reset-bad: PASS, the check failed on build/innsbruck_me/check/bad_select_reset.def as it must
    check-reset-timing: PASS on build/innsbruck_me/final, slow corner: worst setup slack 0.962 ns, 0 failures; fast corner: worst hold slack 0.358 ns, 0 failures
    check-reset-timing-bad: PASS, the check failed on build/innsbruck_me/check/reset_timing_bad/final.odb as it must
    skew-check: PASS on build/innsbruck_me
    skew-check-bad: PASS, the check failed at a limit of 0.5% as it must
    scan-shift final.v: PASS: 5753 flops in 9 chains, memories unchanged, no macro written from the exit on
    scan-shift-exit-bad: PASS, the exit with scan_en at 1 wrote macros at 11 port edges and failed as it must
    reset-x: PASS on the RTL and the synthesized netlist
    power-intent: PASS on 8 runs, pulses of the workload in build/power/intent/workload_pulses.txt
    pr-tests: PASS on 8 cases
    reset-tests: PASS on 7 cases
    reset-mutants: PASS, 26 of 26 caught
    power-mutants: PASS, 44 of 44 caught
    eco-equiv: final.v against the changed RTL EQUIVALENT (exit 0) in 7 s
    PASS: every new flop sits on an ungated base clock leaf and in a scan chain, every spare flop on an ungated leaf
    eco-check-gated-bad: PASS, the check failed as it must
    check-reset-timing: PASS on build/innsbruck_me_eco/final, slow corner: worst setup slack 0.934 ns, 0 failures; fast corner: worst hold slack 0.358 ns, 0 failures
    skew-check: PASS on build/innsbruck_me_eco
    metal-equiv: final.v against the fixed RTL EQUIVALENT (exit 0) in 8 s
    PASS: every held net, cell, pin and special wire as in the base
    metal-check-bad: PASS, the check failed on build/innsbruck_me_metal/metal/bad_net.def as it must
    eco-metal-equiv: final.v against the fixed change order RTL EQUIVALENT (exit 0) in 13 s
    check-reset-timing: PASS on build/innsbruck_me_eco_metal/final, slow corner: worst setup slack 0.934 ns, 0 failures; fast corner: worst hold slack 0.358 ns, 0 failures
    skew-check: PASS on build/innsbruck_me_eco_metal

The change order's own checks ran the reset cases on its RTL too (7 of 7).
The best-cost gate trial (design review PR-10) took ``spare_1_nor2_0`` and
``spare_1_inv_0`` on the finished base, and sign-off's ``slack`` passed 45
of 45 items on it, with +4.236 ns of gating setup at the gate at ss and
+0.814 ns of hold at ff. The power breakdown found each part equal to
sign-off's figure within 0.01 mW on every revision.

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
B           6.478 / 6.473    2.256 / 2.255    0.326, 0.317      4.104, 0.076
C           6.519 / 6.514    2.267 / 2.266    0.214, 0.317      4.105, 0.076
B+F         6.478 / 6.472    2.256 / 2.255    0.325, 0.317      4.104, 0.076
C+F         6.519 / 6.514    2.267 / 2.266    0.214, 0.317      4.105, 0.076
==========  ===============  ===============  ================  ===============

These use the layout tool's extraction; sign-off's own extraction gave the
slack of section 4. The clock-to-output rose by about 0.85 ns at ss against
release 1.3, with the tree's insertion delay (mean arrival 4.54 against
3.80 ns at the registers in the views' timing), and the integration notes
take their tables from the base's views (``make views-figures``).

8 Open and not checked
======================

The die-area goal is open on all four revisions (``die-steps.rst``), as
in every release. The reset cases, the clock-gating monitor and their
mutants ran on the RTL of the base and of the change order; the netlists
rest on sign-off's gate-level runs of the bench, the directed cases of the
extra bench and the equivalence proofs. The reset of three pipeline valid
flags (fetch, load and reference read) is masked by RUN at every port, and
only the reset cases' value check catches its removal. The macro figures
rest on typical-only views and are estimates. DRC ran without the density
rules, and DRC and LVS took the SRAMs as black boxes. The clock tree's size
changed by 40% between two layouts of nearly the same netlist, which this
release did not study.
