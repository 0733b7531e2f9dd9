.. ===========================================================================
.. release-1.0.rst : release run of both revisions
.. ===========================================================================

=====================================
Innsbruck-ME release 1.0 run
=====================================

1 Run
=====

Release 1.0 is commit ``ac690ed``. Run ``rel-1`` cloned the repository into
an empty folder with an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt the base from the RTL to GDS, ran the
sign-off command and the own checks on it, then built the change order on
the base's routed database and did the same for it. The clone was made at
commit ``315fd90`` and brought to ``ac690ed`` while the base's checks ran,
before the change order's stage began; the one commit between them changes
only the change order's stage, so the base was built from the same inputs at
both. The clone had no copy of the locked files beside it, so its ``lock``
check had nothing to compare. ``signoff run --release`` then ran on both
revisions in the working checkout, on the same layouts (byte for byte the
same DEF and GDS), where the lock is compared.

The verdicts were::

    SIGNOFF OPEN innsbruck_me (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-eco (not signed off): 28 passed; open: goals;
    not applicable: lock, rebuilt, levels, faults, record

    release: SIGNOFF FAIL innsbruck_me (not signed off): 29 passed;
    failed: goals
    release: SIGNOFF FAIL innsbruck_me-eco (not signed off): 29 passed;
    failed: goals, record

Every check of the command passed on both revisions but the die-area goal,
which stays open through ``signoff/pending`` in the normal runs and fails
the release bars, which allow nothing open. The change order's release run
also failed ``record``, because the working checkout's ``runs/signoff.csv``
did not yet hold the change order's row, which run ``rel-1`` recorded in the
clone; the file is committed with this record. The base's figures equal those
of run ``so-5`` to the last digit.

2 Figures
=========

The table gives the main figures of both revisions.

=====================================  ===============  ===============
Figure                                 Base             Change order
=====================================  ===============  ===============
Synthesized cells                      27,512           27,896
Cells after layout (area)              387,906 um2      389,955 um2
Cells added and moved by the change    none             249 and 18 (267)
Setup slack, func, ss_100C_1v60        +0.212 ns        +0.053 ns
Setup slack, shift, ss_100C_1v60       +3.975 ns        +1.484 ns
Hold slack, func, ff_n40C_1v95         +0.096 ns        +0.095 ns
Port-register skew                     230 ps           261 ps
Static IR drop                         0.32%            0.32%
Power on the workload                  133.8 mW         134.0 mW
Search cycles per block                678              678, and 747 in ring mode
Line and branch coverage               99.3%, 97.5%     99.5%, 98.4%
Mutants caught (all, control)          100%, 100%       100%, 100%
=====================================  ===============  ===============

3 Own checks
============

The own checks ran after each sign-off run and all passed::

    Floorplan check: passed
    Port register skew: within the limits
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist
    eco-equiv: final.v against the changed RTL EQUIVALENT (exit 0) in 10 s
    PASS: every new flop sits on a base clock leaf and in a scan chain
    scan-shift final.v: PASS: 5760 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist

The hand-off views of both revisions were built and checked by ``make
views`` in the working checkout from the same layouts.

4 Open and not checked
======================

The die-area goal is open on both revisions (``outline.rst``). DRC ran
without the density rules, and DRC and LVS took the SRAMs as black boxes.
SRAM timing and power rest on a typical-only view, so figures that use them
are estimates. The RTL checks rest on random cycles for the lanes' row sums.
