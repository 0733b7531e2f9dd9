.. ===========================================================================
.. stall-mend.rst : core stall behind a held S1 read, layout runs
.. ===========================================================================

==========================================
Innsbruck-ME core stall mend, layout runs
==========================================

1 Change
========

Specification sections 3.1 and 6 make the core stall for the cycle in
which a deferred fill write blocks the S1 read of a ``me.sad``. The core
of release 1.6 stalled only when EX held another ``me.sad``, so a
``me.vld`` right behind the held ``me.sad`` rewrote its vector register
before that ``me.sad`` read it in S3 (a best word outside the collision
rules' outcomes), and a ``me.out`` there left one cycle early.

The mend lands in two commits. ``38ec63d`` stalls EX behind ``sad_hold``
for any instruction and holds the effects that did not look at the stall:
the ``me.out`` push, the ``me.best`` take, the branch redirect and the
EBREAK's halt, and in that commit also the core's data memory selects.
``b44a2b6`` moves the data memory part into the fill unit, which computes
``ref_hold`` itself: the core raises its requests as before, the fill
unit keeps them from the macro selects while ``ref_hold`` holds the S1
read, and on port 0 the held request still keeps fill writes out. The
reason was run ``rel-15`` (section 2), where the core's selects following
``sad_hold`` put the fill buffer's head compare in front of the port 0
multiplexer select and the port 1 hold.

2 Tests
=======

Two directed cases of ``tests/power/power_cases_tb.sv`` cover the mend,
in ``make pr-tests`` (CI) and in sign-off's extra bench, which builds them
with the ports alone. ``held_sad`` runs the program of the failing case
with a ``me.vld`` or a ``me.out`` behind the held ``me.sad`` and sweeps the
fill word over thirteen cycles around A's read, for banks 0 to 3.
``held_sad_effects`` puts a taken branch, a jal, a store, a load, a
``me.vld``, a ``me.out``, a ``me.best`` and an EBREAK behind it in turn.
The results on the RTL before the mend (``b38be9d``) and after it were:

==================  ===============================  ===========================
Case                Before the mend                  After the mend (``f3dadf2``)
==================  ===============================  ===========================
held_sad            16 errors: best word outside     PASS, 14,000 values
                    the allowed outcomes (4 banks),
                    16 cycles where 17 are due
held_sad_effects    17 failed checks, 8 with the     PASS, 8,638 checks (913
                    ports alone                      with the ports alone)
==================  ===============================  ===========================

``make held-mutants`` undoes each mended line in a copy of the RTL and
runs both cases on it, with the probes and with the ports alone. The
table lists its result:

==================  ========  ==============================================
Mutant              Result    First failing check
==================  ========  ==============================================
redirect            killed    held_sad_effects: redirect in 2 cycles
best_take           survived  none
res_push            killed    held_sad: five result words where four are due
ebreak              killed    held_sad_effects: EBREAK seen in EX twice
stall_sad           killed    held_sad: load captured without a port 1 read
port1_select        killed    held_sad: port 1 read with no load
port0_select        killed    held_sad: me.vld captured without its read
==================  ========  ==============================================

The ``best_take`` term cannot change an output: ``sad_hold`` comes only
with S1 valid, which keeps ``sad_busy``, so ``best_take`` is 0 in that
cycle anyway. The mutant's synthesized netlist was found equivalent to the
RTL by the equivalence checker (a scratch run, not in the tree). The
target fails on it and stays so. The mutant ``redirect``, ``ebreak`` and
both select mutants are killed only by the probes inside the design,
since their second action repeats the first with the same result.

3 Layout runs
=============

The mend changes the synthesized netlists of every level, so the layouts
were built anew by ``make signoff-83`` and ``make signoff-100`` in clean
clones, 8 layout threads each. The table gives each run's commit and
what it found.

=======  =========  ============================================================
Run      Commit     Result
=======  =========  ============================================================
rel-15   aa3a7fb    RTL of 38ec63d. 83.3 MHz base: 124 of 179 pins moved from
                    release 1.6 (``pin-check``), 3 slews over 1.5 ns, 1,023 clk
                    buffers. 100 MHz base: fill entries' address registers
                    placed 880 um east of their pins, setup -1.16 ns at global
                    route and -0.12 ns at sign-off, 48 slews over limit,
                    port-register skew 2.51%. Stopped after the bases
rel-16   8b5c9b5    RTL of b44a2b6, pins from the table in both grades.
                    83.3 MHz base: chain end in the vector register file
                    (port-register skew 6.13%), 17 slews over 1.5 ns on the
                    scan_en and test_mode trees, 32 clock slews over 150 ps.
                    100 MHz base: detailed route ended at 7,537 violations,
                    no layout. Stopped
rel-17   a68e55d    Chain ends traded in both grades, held trees repaired on
                    extracted wires. 83.3 MHz base: electrical passed, 12
                    clock slews over 150 ps at tt; 100 MHz base as rel-16.
                    Superseded by rel-18 (same layouts at 83.3 MHz)
rel-18   f3dadf2    ``route(trunk_alone)`` off again; the run of record
                    (section 5)
=======  =========  ============================================================

Four fixes followed from these runs, each in its own commit:

* ``4724777``: both grades place their pins from ``flow/pins.tcl``, the
  table of the released 83.3 MHz base, since the pin placer orders pins by
  the netlist and moved 124 of them on rel-15.
* ``945e778``: scan chains trade their ends in both grades, as the
  100 MHz grade did, after rel-16 put a chain end behind a vector register
  file gate.
* ``67353ce``: after the repair on extracted wires, the scan_en and
  test_mode trees are repaired again with the mode pins freed. The timer
  gives nets under case analysis no slew, so the routed repair had passed
  a clkbuf_1 driving 500 um (1.89 ns at sign-off). On rel-16's routed base
  the step took 20 pins over their limits to none, with setup (+0.327 ns)
  and router violations (0) unchanged.
* ``f3dadf2``: ``route(trunk_alone)`` is off again in the 100 MHz grade.
  With it the detailed route of rel-16 and rel-17 began at 86,202
  violations and ended at 7,537, and extraction stopped the finishing
  stage on 2,571 faults.

4 Trials
========

The trials below ran on copies of the runs' databases or in scratch
clones. None of them is in a run of record.

=========  ===============================================================
Trial      Result
=========  ===============================================================
e83        The mend as an ECO on release 1.6's 83.3 MHz base, rebuilt from
           the RTL of b38be9d: the change order's edit script compared
           6,708 points, found 199 differing and stopped, since no net of
           the new netlist served two core pins. The stall reaches every
           EX hold, which that script does not map. Dropped
t100p      100 MHz base with one site of padding on every core cell, on
           the congestion of rel-16 in the register file's read logic:
           overflow after global-route repair fell to 592, but setup at
           global route fell to -6.8 ns. Dropped
t100n      rel-17's 100 MHz clock-stage database routed with
           ``route(trunk_alone)`` off: no router violation, setup
           -0.393 ns by the flow's extraction. Taken into f3dadf2
cts-split  83.3 MHz clock stage with gated leaves over 0.20 ns split in
           two: nine leaves split, setup after repair +0.372 ns; nine more
           clock buffers on a tree already over its limit. Not taken
=========  ===============================================================

5 Run rel-18
============

Run ``rel-18`` cloned commit ``f3dadf2`` twice, into empty folders, and
ran ``make signoff-83 SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` and ``make
signoff-100`` alike side by side from 20:52 UTC; both ended by 21:54.
Its 83.3 MHz layouts equal those of rel-17 figure for figure, since the
two commits differ in a 100 MHz setting alone. The verdicts were::

    SIGNOFF FAIL innsbruck_me: 26 passed; failed: clocks; open: goals
    SIGNOFF FAIL innsbruck_me-eco: 27 passed; failed: clocks; open: goals
    SIGNOFF FAIL innsbruck_me-metal: 27 passed; failed: clocks; open: goals
    SIGNOFF FAIL innsbruck_me-100: 24 passed; failed: slack, clocks,
    electrical; open: goals
    SIGNOFF FAIL innsbruck_me-100-eco: 25 passed; failed: slack, clocks,
    electrical; open: goals

The change order's STATUS fix (C+F) was not built: on the change order's
new layout the edit-list script found one set of sink pins that fixes
both changed endpoints (``u_regs.rdata_hold[0]`` and the core's load of
STATUS), and no implementation of it in at most two spare cells, also with
its cone limit raised to 20,000. The clones had no copy of the locked
files, so ``lock`` had nothing to compare. ``signoff run --release`` and
``make views`` were not run. ``runs/signoff.csv`` holds rel-18's figures, but
those of ``innsbruck_me-eco-metal`` are still release 1.6's.

The table compares rel-18 with release 1.6 (run rel-14). Setup and hold
are sign-off's at ss and ff; skew, reset and tree figures are the own
checks'.

=============================  =================  =================  =================  =================
Figure                         B 1.6 / rel-18     C 1.6 / rel-18     B100 1.6 / rel-18  C100 1.6 / rel-18
=============================  =================  =================  =================  =================
Setup, ns                      +0.341 / +0.297    +0.339 / +0.291    +0.232 / -0.321    +0.155 / -0.418
Hold, ns                       +0.075 / +0.071    +0.074 / +0.071    +0.071 / +0.049    +0.071 / +0.050
Clock slew at tt, worst ps     within / 150.8     within / 150.8     within / 191.6     within / 191.6
Slews over limit (data)        0 / 0              0 / 0              0 / 3              0 / 4
clk buffers and inverters      970 / 1,098        970 / 1,098        1,208 / 1,111      1,208 / 1,111
Port-register skew, ss         1.33% / 1.38%      1.24% / 1.22%      1.59% / 1.41%      1.59% / 1.39%
Reset assertion, ss, ns        +0.899 / +1.368    +0.871 / +1.340    +0.527 / -0.198    +0.510 / -0.296
Workload power, mW             100.72 / 101.53    100.88 / 101.71    110.35 / 112.13    110.59 / 112.35
Cells added or moved           -                  265 / 271          -                  297 / 285
Floorplan check                pass / 1 fault     -                  fail / 3 faults    -
=============================  =================  =================  =================  =================

B+F equals B in every figure with no cell changed (0 changed, one spare
cell rewired). Detailed routing ended with no violation on every level,
and ``pin-check`` passed on both bases.

On the 83.3 MHz levels the only sign-off miss is the clock slew of bank
3's capture leaf at the typical corner: one clkbuf_16 drives its 32
registers over 517 um of wire, 12 clock pins read up to 150.76 ps against
150. The own checks fail on the tree's 1,098 buffers and inverters (the
limit is 1,000; rel-15's netlist gave 1,023) and on the trunk net from the
pin cell, which runs 221 um along the north read-bus strip, as the
100 MHz base's did in rel-14. The damaged-copy runs of both checks then
fail for those reasons too. At 100 MHz the base misses setup by 0.321 ns
on the core's path from ``mem_rd`` to the instruction memory's read gate,
25 clock pins of the core's fetch and decode leaves read up to 191.6 ps,
and three data pins are over 1.5 ns; the reset assertion misses by 0.198
ns. Its floorplan check failed on the scan chains' walk through the
routed DEF (chain 2 ends on a net with no scan input after 1,463 flops,
664 flops reached by no chain), while the scan shift of the final netlist
passed through all nine chains; the cause was not read. Hold, IR drop, DRC, LVS, antennas, equivalence, coverage, mutants,
the scan shift and reset from X passed on every level that was built.


6 Open
======

The mend is not signed off on any level, and release 1.6's layouts,
which predate it, remain the last that passed every sign-off check but
the die-area goal.

* 83.3 MHz: bank 3's capture-leaf slew at tt (12 pins, 150.76 ps), the
  ``clk`` tree count (1,098 against 1,000) and the pin cell's trunk net
  along the north strip. A split of long gated leaves was tried at the
  clock stage (section 4) and not run to sign-off.
* C+F: no metal-only STATUS fix on the change order's new layout within
  two spare cells.
* 100 MHz: setup (-0.321 ns base, -0.418 ns change order), clock slews at
  tt, data slews, the reset assertion, the tree count (1,111) and the
  floorplan check's chain walk (3 faults). With ``route(trunk_alone)`` the detailed route
  does not converge on this netlist.
* The ``best_take`` mutant of ``make held-mutants`` survives, being
  equivalent; the target fails on it.
* ``held_sad_effects`` does not cover jalr, a branch not taken, or a store
  or load outside data memory. An EBREAK right behind a ``me.sad`` halts
  while that ``me.sad`` is in the SAD pipeline, and RUN's fall then drops
  its row; this holds with or without the hold and is not checked.
