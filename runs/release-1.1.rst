.. ===========================================================================
.. release-1.1.rst : release run of both revisions
.. ===========================================================================

=====================================
Innsbruck-ME release 1.1 run
=====================================

1 Run
=====

Release 1.1 is commit ``66edf1c``. Run ``rel-2`` cloned the repository at
that commit into an empty folder with an empty build folder, and nothing in
the clone changed while it ran. It ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt the base from the RTL to GDS, ran
the sign-off command and the own checks on it, then built the change order
on the base's routed database and did the same for it. ``signoff run
--release`` and ``make views`` followed on both revisions in the same
clone. The clone had no copy of the locked files beside it, so its ``lock``
check had nothing to compare; ``signoff run --only lock`` passed on both
revisions in the working checkout, where the lock is compared.

The release keeps the die of release 1.0. The search for a smaller die and
what bound it are recorded in ``die-steps.rst``. The changes since release
1.0 are the findings on it: the change order's frozen layout is checked,
its bench measures ring mode at depth 32 and sweeps the RING_DEPTH write
across EBREAK, the interface states the STATUS transient, the synthesis
stamp records the thread count, two duplicates are folded, and three rows
of the design review say what was built.

The verdicts were::

    SIGNOFF OPEN innsbruck_me (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN innsbruck_me-eco (not signed off): 28 passed; open: goals;
    not applicable: lock, rebuilt, levels, faults, record

    release: SIGNOFF FAIL innsbruck_me (not signed off): 28 passed;
    failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    release: SIGNOFF FAIL innsbruck_me-eco (not signed off): 29 passed;
    failed: goals; not applicable: lock, rebuilt, levels, faults

Every check of the command passed on both revisions but the die-area goal,
which stays open through ``signoff/pending`` in the normal runs and fails
the release bars, which allow nothing open. The run recorded one new
figure, the change order's search at depth 32, in ``signoff.csv``, which is
committed with this record. The base's DEF equals that of release 1.0 and
of run ``so-5`` byte for byte, and the figures of both revisions equal
those of run ``rel-1`` except the new one.

2 Figures
=========

The table gives the main figures of both revisions in run ``rel-2``
against release 1.0 (run ``rel-1``).

===================================  ============  ============  ============  ============
Figure                               Base 1.0      Base 1.1      Change 1.0    Change 1.1
===================================  ============  ============  ============  ============
Die (um)                             2280 x 1520   2280 x 1520   the base's    the base's
Synthesized cells                    27,512        27,512        27,896        27,896
Cells after layout (um2)             387,906       387,906       389,955       389,955
Cells added and moved                                            267           267
Setup slack, func, ss (ns)           +0.212        +0.212        +0.053        +0.053
Setup slack, shift, ss (ns)          +3.975        +3.975        +1.484        +1.484
Hold slack, func, ff (ns)            +0.096        +0.096        +0.095        +0.095
Port-register skew (ps)              230           230           261           261
Static IR drop                       0.32%         0.32%         0.32%         0.32%
Power on the workload (mW)           133.8         133.8         134.0         134.0
Search cycles, depth 0               678           678           678           678
Search cycles, ring mode depth 60                                747           747
Search cycles, ring mode depth 32                                not run       906
Line and branch coverage             99.3, 97.5%   99.3, 97.5%   99.5, 98.4%   99.5, 98.4%
Mutants caught (all, control)        100, 100%     100, 100%     100, 100%     100, 100%
Bench runs                           8             8             12            12
===================================  ============  ============  ============  ============

3 Own checks
============

The own checks ran after each sign-off run and all passed::

    Floorplan check: passed
    Port register skew: within the limits
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist
    eco-equiv: final.v against the changed RTL EQUIVALENT (exit 0) in 9 s
    PASS: every new flop sits on a base clock leaf and in a scan chain
    PASS: every macro and every special wire and via as in the base
    scan-shift final.v: PASS: 5760 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist

``make views`` built and checked the hand-off views of both revisions in
the clone; the base's model matched flat timing within 6 ps at the slow
corner (``res_data[0]`` clock to output 6.494 ns against 6.488 ns).
The change order's views were built and checked the same way (6.547 ns
against 6.541 ns).

The change order's bench now sweeps the halt across the RING_DEPTH write
one core cycle at a time. It moves the EBREAK one cycle a step against a
write at a fixed place, because a request is taken only on an ``rclk``
edge, 4 1/6 core cycles apart, so stepping the request could not move the
core access by one cycle. Step 10 of 0 to 20 is the cycle in which EBREAK
clears RUN, and the write there is ignored, as the interface states.

4 Open and not checked
======================

The die-area goal is open on both revisions (``die-steps.rst``). DRC ran
without the density rules, and DRC and LVS took the SRAMs as black boxes.
SRAM timing and power rest on a typical-only view, so figures that use them
are estimates. The RTL checks rest on random cycles for the lanes' row sums.
