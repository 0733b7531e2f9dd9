.. ===========================================================================
.. signoff-2.rst : whole sign-off run of the base revision
.. ===========================================================================

=====================================
Innsbruck-ME base sign-off run
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the base revision from
synthesis to GDS at commit ``6f45304`` and ran the whole sign-off command in
both modes at the three corners, then the project's own checks. It took 35
minutes on eight threads. The verdict was::

    SIGNOFF PASS innsbruck_me: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The two failures of the first run (``signoff-1.rst``) are gone. ``structure``
passes with the register block decoding the whole offset, and ``drc`` passes
with ``and2_0`` barred. The main figures, before and after, are given below.

=====================================  ===============  ===============
Figure                                 ``so-1``         ``so-2``
=====================================  ===============  ===============
Verdict                                FAIL (2 checks)  PASS
Synthesized cells                      27,873           27,733
Setup slack, func, ss_100C_1v60        +0.564 ns        +0.373 ns
Setup slack, shift, ss_100C_1v60       +4.140 ns        +5.700 ns
Hold slack, func, ff_n40C_1v95         +0.089 ns        +0.122 ns
Clock latency (slow corner)            5.07 ns          4.88 ns
Port-register skew                     229 ps           176 ps
Clock slew at registers (typical)      105 ps           94 ps
Power on the workload                  134.6 mW         135.6 mW
Static IR drop                         0.41%            0.35%
DRC markers                            6 (npc.2)        0
Router violations                      0                0
Cells after layout (area)              416,967 um2      413,960 um2
Line and branch coverage               99.3%, 97.5%     99.3%, 97.5%
Mutants caught (all, control)          100%, 100%       100%, 100%
=====================================  ===============  ===============

The IR drop of ``so-2`` is fed at the strap ends listed in
``signoff/innsbruck_me.power.toml`` (271 points on VDD and 272 on VSS, none
in the keep-out). ``so-1`` was fed over every block pin of the grid.

2 Own checks
============

The project's own checks ran after the command and all passed, as the
lines below show. The utilization target is printed as open because
``signoff/pending`` lists it::

    OPEN: starting utilization 19.49% is not within 2 points of 46%
    Floorplan check: passed
    func_slow   clk  12.00  4.654  4.764  4.979  244  176.5  1.47  2.00
    Port register skew: within the limits
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist

Commit ``4f27851`` later moved the router's own options behind hooks
(``tools/layout_hooks.tcl``) and added a supply check to the placement
stage. A rerun of the clock tree, routing and finish stages gave DEFs that
are byte for byte the same as those of this run, so its verdict stands for
the later scripts. The sign-off command itself was not run again.

3 Not checked
=============

DRC ran without the density rules, and DRC and LVS took the SRAMs as black
boxes. The RTL check rests on random cycles for the lanes' row sums. Flat
timing across a hierarchy does not apply, since the block has one level.
The 46% starting utilization stays a listed miss (``floorplan-trials.rst``
and ``placement.rst``).
