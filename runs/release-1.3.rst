.. ===========================================================================
.. release-1.3.rst : power recovery and release run of the four revisions
.. ===========================================================================

=====================================
Innsbruck-ME release 1.3 run
=====================================

1 Run
=====

Release 1.3 is commit ``8dc6258``. Run ``rel-5`` cloned the repository at
that commit into an empty folder with an empty build folder, and nothing in
the clone changed while it ran but the figures file that ``--record``
writes. It ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt the
gated base from the RTL to GDS and ran the sign-off command and the own
checks on it; then built the change order on the base's routed database and
the STATUS fix on the same database side by side, each followed by the
command and its own checks; then the STATUS fix on the change order's
routed database, with the same. ``signoff run --release`` on all four
revisions side by side and ``make views`` followed in the same clone. The
clone had no copy of the locked files beside it, so its ``lock`` check had
nothing to compare; ``signoff run --only lock`` passed on all four
configurations in the working checkout, where the lock is compared.

A first attempt, run ``rel-4`` at commit ``1b58561``, was stopped after the
change order's sign-off. Its base and the base's fix passed every check but
the die-area goal, with the base's figures of ``rel-5`` to the last digit.
The change order failed ``clocks``::

    fail slew/func/tt_025C_1v80: 159.26 ps (at most 150),
    u_regs.ring_depth[6]$_DFFE_PP0P_/CLK; 10 of 5838 pins over

Its edit script hung each new flop on the nearest clock leaf. On the gated
base that put two RING_DEPTH flops on a ``clkbuf_4`` leaf 50 um away that
drove eight flops of ``u_ref_addr``, and the slew of all ten pins rose past
the limit. Hanging the flops on strong leaves alone did not serve: all
eight on the nearest ``clkbuf_8`` leaf read 170 ps, and no ``clkbuf_16``
leaf drives flops. Commit ``8dc6258`` takes a leaf only if its estimated
slew at the slow corner stays within 0.18 ns with the new flop, a bound set
from the failing leaf (estimated 0.223 ns, read 159 ps); the eight flops
then spread over three leaves, and ``clocks``, ``slack`` and
``electrical`` passed on the change order. The same run's power checks of
the change order wrapped the locked bench, whose ``regmap`` run reads
RING_DEPTH as 0; commit ``45a2170`` gives them the change order's own
patched bench. ``runs.csv`` lists these trials.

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

``make signoff`` ended with exit 0 after 1 h 45 min; the release bars ran
on the four revisions side by side in 40 min.

In each revision the one failing item of ``goals`` is the die area
(3,465,600 um2 against at most 2,790,000). The power goal (at most 118.0
mW), the change order's 400-cell goal and the fixes' goal of no cell
changed passed.

2 Power: before and after
=========================

The table compares the base of release 1.2 (run ``rel-3``) with that of
release 1.3 (run ``rel-5``), and gives the change order of both.
Sign-off's power is measured on the bench's ``workload`` run at the
typical corner with the layout's extracted parasitics, and split as
sign-off does it; ``make power-report`` breaks it down further. The macro
figures hold 54.00 mW that the limits add for the drop analysis, and the
rest rests on typical-only Liberty views, so they are estimates.

==========================================  =========  =========  =========  =========
Part (mW)                                   B          B          C          C
                                            ``rel-3``  ``rel-5``  ``rel-3``  ``rel-5``
==========================================  =========  =========  =========  =========
Reference banks, write ports (8)            12.82      0.54       12.82      0.54
Reference banks, read ports (8)             12.94      7.62       12.94      7.62
Data memory, ports 0 and 1                  4.62       0.50       4.62       0.50
Instruction memory, ports 0 and 1           4.65       2.08       4.65       2.08
Macros, fixed power of the limits           54.00      54.00      54.00      54.00
Macros                                      89.04      64.74      89.04      64.74
Clock network                               11.16      10.46      11.20      10.51
Registers                                   16.45      9.90       16.48      9.94
Other logic                                 18.25      16.62      18.34      16.75
Total                                       134.90     101.71     135.07     101.93
Clock gates                                 64         164        64         164
==========================================  =========  =========  =========  =========

The fixed revisions draw their start's power to within 0.001 mW (101.71
mW for B+F; C+F in section 5), since the fix changes one inverter's worth
of wiring. Every revision meets the goal of at most 118.0 mW, by 16.1 mW
on the base.

Each port's figure is its clock pin's Liberty energy at that pin's edge
rate, its share of the macro's other power by its read-data toggles, and
half the leakage. A reference bank's write port is now clocked in 3.9% of
cycles (3.28 million edges a second against 83.33 million), its read port
in 66.9% for banks 1 to 6 and 33.4% for banks 0 and 7, the data memory's
ports in 17.0% and 3.9% and the instruction memory's in 5.2% and 82.9%. A
few lines of the breakdown (base, ``rel-3`` against ``rel-5``)::

    part           mW before  mW after  difference
    macros            89.038    64.735     -24.303
    clock network     11.162    10.457      -0.705
    registers         16.448     9.901      -6.548
    other logic       18.249    16.617      -1.632
    total            134.898   101.711     -33.187

    group                 cells before  cells after  mW before  mW after  difference
    core register file             992          992      3.286     0.040      -3.246
    lane stage registers          1000         1000      5.554     3.848      -1.705
    bank capture                   256          256      1.483     1.027      -0.456

The saving of each measure against its estimate is given in section 11.3
of the specification. The lanes saved 1.0 mW against about 3 estimated:
their stage registers are valid in most workload cycles, and their gated
subtrees added 1.6 mW of clock buffers and gates. The clock trunk and the
repair buffers shrank by 3.8 mW.

3 Layout: before and after
==========================

The gates changed the base's layout as below. Overflow is the tracks above
the adjusted capacity after repair at global route. The clock skew is
sign-off's figure over every register; the port-register skew is the own
report's, over the registers on port paths.

=========================================  ===============  ===============
Figure                                     ``rel-3``        ``rel-5``
=========================================  ===============  ===============
Synthesized cells                          27,512           25,302
Cells after layout                         38,139           34,158
Cell area after layout (um2)               399,210          374,385
Clock gates                                64               164
Setup slack, func, ss (ns)                 +0.230           +0.378
Setup slack, shift, ss (ns)                +4.435           +2.652
Hold slack, ff (ns)                        +0.082           +0.099
Clock skew, sign-off (ns)                  0.558            0.507
Largest clock slew at a register, tt (ps)  132              105
Port-register skew, own report (ps)        133              240
Wire length (um)                           2,920,477        2,597,839
Overflow after global-route repair         4,712 tracks     829 tracks
                                           on 3,587 edges   on 737 edges
Static IR drop                             0.32%            0.26%
=========================================  ===============  ===============

Synthesis dropped 2,210 cells, most of them the recirculating multiplexers
of the gated groups, and the layout 3,981. Setup gained 148 ps, and the
wire shrank by 11%. The port-register skew rose to 239.6 ps, 2.00% of the
period and the limit: the mean arrival of the registers moved later with
the gated subtrees, and ``u_ref_addr.s6_clear`` stands on a free leaf 240
ps ahead of it. The six gates whose enables come from the fill and result
ports stand 0.84 to 1.25 ns ahead of the mean; the skew report lists them
apart, since they are no registers and sign-off's gating check times their
enables (+0.74 ns at the fill gate). The macro clock pins stand -136 to
+248 ps from the register mean at the slow corner (``make clock-budget``,
specification section 11.4)::

    macro read data to registers, setup    func_slow     1.366
    macro inputs, setup                    func_slow     0.689
    macro inputs, hold                     func_fast     0.191
    clock gate enables, setup              func_slow     0.641
    clock gate enables, hold               func_fast     0.543

The same report times the core reset's assertion through the clear pins,
which sign-off leaves untimed (design review PR-8). It reaches the
instruction memory's port-1 gate enable 1.079 ns and its port-0 select
1.086 ns after the next edge at the slow corner; in release 1.2 the selects
were reached up to 2.81 ns late. This stays open (``signoff/pending``).

4 Change order and STATUS fix on the gated base
===============================================

The change order replayed on the gated base. Its edit list gave 142 new
cells, 24 moved pins and 20 removed cells, checked on two sets of fresh
patterns (7,051 compared points each, none differing). Layout added 257
cells and moved 16 (273 against the goal of at most 400); the legalizer
moved 11 cells over up to 12 rows, ``eco_170`` by 131.4 um, for want of a
nearer free site. The eight RING_DEPTH flops took three clock leaves within
the slew bound, the nearest leaf being passed over where it would have
exceeded it::

    Clock: u_regs.ring_depth\[6\]$_DFFE_PP0P_ not on clknet_leaf_203_clk, 0.204 ns
    Clock: u_regs.ring_depth\[6\]$_DFFE_PP0P_ on clknet_leaf_221_clk, 0.107 ns
    Clock: u_regs.ring_depth\[1\]$_DFFE_PP0P_ on clknet_leaf_278_clk, 0.133 ns
    Clock: u_regs.ring_depth\[0\]$_DFFE_PP0P_ on clknet_leaf_217_clk, 0.147 ns

``make eco-check`` found every new flop on an ungated base clock leaf and
in a scan chain, every spare flop on an ungated leaf, and every macro,
special wire and via as in the base; its damaged copy with one new flop on
a register-file gate's output failed as it must. The routed netlist is
equivalent to the changed RTL, and the whole sign-off passed but for the
die-area goal, with setup +0.375 ns against +0.229 ns in release 1.2. The
change order's in-session skew report read 243.0 ps for
``u_ref_addr.s6_clear``, 2.02% of the period against the own limit of
2.00%; sign-off's port-skew check (256 ps against 300) passed, and the miss
stands in ``signoff/pending``.

The STATUS fix of both revisions is recorded in ``status-fix.rst``. On the
base it took one spare inverter (``spare_16_inv_0``) and one rewire, on the
change order one spare buffer (``spare_8_buf_0``) and two rewires; four
nets were rerouted on each, and sign-off ``frozen`` found no cell added,
moved, removed or resized and no change to the base layers, placement,
ports, pins, pin order, outline, clock tree, via4 or met5. Both routed
netlists are equivalent to their fixed RTL, and the bench's ``status`` run
passed on the RTL and on the netlists in the sign-off command. Neither fix
used a spare flop.

5 Figures
=========

The main figures of the four revisions in run ``rel-5``. B is the base, C
the change order, B+F and C+F each with the STATUS fix.

=================================  =============  =============  =============  =============
Figure                             B              C              B+F            C+F
=================================  =============  =============  =============  =============
Die (um)                           2280 x 1520    B's            B's            C's
Synthesized cells                  25,302         25,245         25,391 *       25,372 *
Spare cells                        991            B's            B's            B's
Cells after layout (um2)           374,385        376,326        374,385        376,326
Clock gates                        164            164            164            164
Cells added and moved                             273            0              0
Nets rerouted                                                    4              4
Setup slack, func, ss (ns)         +0.378         +0.375         +0.378         +0.375
Setup slack, shift, ss (ns)        +2.652         +1.440         +2.652         +1.432
Hold slack, ff (ns)                +0.099         +0.100         +0.099         +0.097
Port-register skew, sign-off (ps)  252            256            252            256
Wire length (um)                   2,597,839      2,661,148      2,597,868      2,661,676
Static IR drop                     0.26%          0.27%          0.26%          0.27%
Power on the workload (mW)         101.71         101.93         101.71         101.93
Search cycles, depth 0             678            678            678            678
Search cycles, ring depth 60, 32                  747, 906                      747, 906
Line and branch coverage           99.3, 97.3%    99.5, 98.2%    99.3, 97.3%    99.5, 98.2%
Mutants caught (all, control)      100, 100%      100, 100%      100, 100%      100, 100%
Bench runs, and directed cases     8 and 6        12 and 6       9 and 6        12 and 6
=================================  =============  =============  =============  =============

Cells marked * are the synthesis of the fixed RTL, which the edit list is
drawn from; the fixed layouts hold their start's cells. The mutants count
the directed cases as an extra bench; the locked bench alone catches 90%
and 100% on the base. The power of the fixed revisions differs from their
start's by less than 0.001 mW.

6 Own checks
============

The own checks ran after each sign-off run and all passed. Their lines
were::

    equiv: 5_place.v against RTL EQUIVALENT (exit 0) in 9 s
    Floorplan check: passed
    check-floorplan-bad: PASS, the check failed on build/innsbruck_me/check/bad_spares.def as it must
    check-floorplan-gated-bad: PASS, the check failed on build/innsbruck_me/check/bad_spare_clock.def as it must
    Select fan-in: 10 macros, 20 chip selects, 20 gate enables, 0 macro clock pins without a gate
    check-select-reset-bad: PASS, the check failed on build/innsbruck_me/check/bad_select_reset.def as it must
    Port register skew: within the limits
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    scan-shift-bad: PASS, the shift failed as it must
    reset-x: PASS on the RTL and the synthesized netlist
    power-intent: PASS on 8 runs, pulses of the workload in build/power/intent/workload_pulses.txt
    pr-tests: PASS on 7 cases
    power-intent-bad: PASS, release 1.2 failed with 128772 wrong pulses in 9736 cycles
    power-mutants: PASS, 43 of 43 caught
    eco-equiv: final.v against the changed RTL EQUIVALENT (exit 0) in 8 s
    PASS: every new flop sits on an ungated base clock leaf and in a scan chain, every spare flop on an ungated leaf
    PASS: every macro and every special wire and via as in the base
    eco-check-gated-bad: PASS, the check failed as it must
    scan-shift final.v: PASS: 5760 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist
    Select fan-in: 10 macros, 20 chip selects, 20 gate enables, 0 macro clock pins without a gate
    power-intent: PASS on 8 runs, pulses of the workload in build/power-eco/intent/workload_pulses.txt
    pr-tests: PASS on 7 cases
    metal-equiv: final.v against the fixed RTL EQUIVALENT (exit 0) in 7 s
    PASS: every held net, cell, pin and special wire as in the base
    PASS: every macro and every special wire and via as in the base
    metal-check-bad: PASS, the check failed on build/innsbruck_me_metal/metal/bad_net.def as it must
    metal-check-bad: PASS, the check failed on build/innsbruck_me_metal/metal/bad_fill.def as it must
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist
    eco-metal-equiv: final.v against the fixed change order RTL EQUIVALENT (exit 0) in 9 s
    (and the same fix checks, shift and reset lines for the change order's fix)

The power breakdown ran on each revision's sign-off folder and found each
part equal to sign-off's figure within 0.01 mW. The own skew report is run
as a check on the base only; the change order's layout script prints it,
and there it read 243.0 ps, 2.02%, over the limit (section 4). The
directed cases are ``fill_busy`` (PR-1), ``reg_reset`` (PR-2, 131 reset
times over every phase of a write, two of which repeat a phase-1 write
after ``reg_ack`` rose, as the interface allows), ``ref_reset`` (PR-3),
``illegal_offset`` (PR-11), ``held_read`` (PR-9), ``reg_walk`` and
``fill_stalls`` (the two cases that answer the survivors of ``rel-4``).
The select reset check traced 305 flops and latches behind the 20 selects and 20
enables, none reset from ``rst_n`` (PR-3). The floorplan check reports the
two ``rclk`` spare flops and every spare flop on an ungated leaf (PR-5),
and ``make eco-check`` each new flop's leaf (PR-4 is the power table of
section 2).

7 Views
=======

``make views`` built and checked the hand-off views of all four revisions
in the clone, each from its own layout folder. Each timing model was
written in a session with one corner loaded. The models' clock-to-output
at ``res_data[0]`` and that of flat timing, late, and the flat timing of
the netlist without supply pins in the func mode were:

==========  ===============  ===============  ================  ===============
Revision    Model / flat ss  Model / flat ff  Setup, hold ss    Setup, hold ff
            (ns)             (ns)             (ns)              (ns)
==========  ===============  ===============  ================  ===============
B           5.624 / 5.615    1.987 / 1.986    0.295, 0.399      4.082, 0.096
C           5.683 / 5.674    2.000 / 2.000    0.293, 0.428      3.974, 0.085
B+F         5.624 / 5.615    1.987 / 1.986    0.295, 0.398      4.082, 0.100
C+F         5.683 / 5.674    2.000 / 2.000    0.293, 0.428      3.974, 0.093
==========  ===============  ===============  ================  ===============

These use the layout tool's extraction; sign-off's own extraction gave the
slack of section 5. The gated clocks stay inside the block: the models
carry the gates' delays in the arcs of the ports, and ``clk`` and ``rclk``
are the only clocks the chip defines. The integration notes take their
tables from the base's views (``make views-figures``).

8 Open and not checked
======================

The die-area goal is open on all four revisions (``die-steps.rst``). The
core reset's assertion reaches the instruction memory's select and gate
enables after the next edge at the slow corner (section 3). The three
mutants that survived the locked bench in ``rel-4`` (a register file bit,
the reference hold of the fill buffer, the fetch row compare) are caught by
the directed cases as an extra bench of the sign-off command, which the
release bars do not count. The clock-gating monitor, the directed cases and
the stuck-enable mutants ran on the RTL; the netlists' gates were checked
by sign-off's gate-level bench runs and the equivalence proofs. The macro
figures rest on typical-only views and are estimates. DRC ran without the
density rules, and DRC and LVS took the SRAMs as black boxes.
