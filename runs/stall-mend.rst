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
rel-18   f3dadf2    ``route(trunk_alone)`` off again (section 5)
rel-19   319c62e    Long leaves split and port-register leaves delayed as one
                    at the clock stage, the 83.3 MHz trunk routed alone. The
                    83.3 MHz run of record (section 6). 100 MHz base: setup
                    -0.046 ns at the instruction memory's read gates, 6
                    clock pins over 150 ps at tt. Stopped after the base
rel-20   8318c25    100 MHz grade only: repair rebuilding cones at the clock
                    stage and at global route, later instruction memory
                    taps, routed leaves split. Setup -5.41 ns after repair
                    at global route, the route overflowed and detailed
                    routing stalled at 18 spacing faults. Stopped in the
                    route stage
rel-21   2abdf7e    100 MHz grade with cones rebuilt at the clock stage alone:
                    +0.138 ns after repair there, but -1.79 ns after repair
                    at global route (rel-19: -0.27). Stopped at global route
rel-22   a4217d1    100 MHz grade with later instruction memory taps and
                    routed leaves split, cones kept. Base: setup -0.048 ns
                    at the instruction memory's gate enables. The change
                    order's sign-off was cut off when the machine was
                    replaced, and the build folders of rel-19 and rel-22
                    were lost with it
rel-23   a4217d1    Both grades again in clean clones: the 83.3 MHz run of
                    record, every figure equal to rel-19's; the 100 MHz base
                    equal to rel-22's, its change order -0.069 ns (section 6)
rel-24   b823434    100 MHz grade with port register delays judged again on
                    routed wires and routed leaves split from 0.20 ns. Base:
                    SIGNOFF OPEN, setup +0.016 ns (section 6)
rel-25   0a6f79f    100 MHz grade with the instruction memory's taps aimed
                    0.28 ns late. Base: setup +0.200 ns, two data pins over
                    1.5 ns; change order: setup -0.025 ns, slews, frozen
rel-26   d9c35ee    As rel-25 with routed repair pricing every net exactly:
                    the base's same two pins at 1.546 ns. Stopped after the
                    base's sign-off had read them
rel-27   5d52822    Split buffers kept out of soft blockages. Base: the
                    same two pins at 1.546 ns; change order: those alone
rel-28   06a36ca    Routed repairs hold nets to 1.25 ns of slew in the
                    100 MHz grade: both levels SIGNOFF OPEN, the 100 MHz
                    run of record (section 6)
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

These followed from rel-18 to rel-21:

* ``7825c99``: the STATUS fix's edit search offers 96 existing nets in
  place of 32. On rel-18's change order the new logic's support nets, in
  both polarities, filled the 32 entries before the net that a one-cell
  fix needs; with 96 it found one spare buffer.
* ``3e33547``: the floorplan check walks scan chains through
  ``bufbuf`` cells, which repair had put on chain 2 of rel-18's 100 MHz
  base (the cause of its 664 flops on no chain).
* ``88e98a7``: at the clock stage a leaf over 0.21 ns at ss is split in
  two (bank 3's capture leaf of rel-18), and a leaf of early port
  registers alone takes one delay buffer in place of one for each register
  (the result port's 32 data registers).
* ``319c62e``: the 83.3 MHz grade routes the trunk from a route of the
  trunk alone, after rel-18's pin-cell net ran along the north read-bus
  strip.
* ``d1ed59a`` and ``8318c25``, 100 MHz grade only: after the repairs on
  extracted wires a leaf over 0.22 ns at ss is split, its driver moved to
  the middle of its kept half and its nets routed again; the instruction
  memory's taps aim 0.15 ns behind the register mean; setup repair may
  rebuild logic cones.
* ``2abdf7e``: cones are rebuilt at the clock stage alone (rel-20), and
  ``ae4a171`` and ``a4217d1`` keep them at every stage again (rel-21).

These followed from rel-23 to rel-26, in the 100 MHz grade alone but
for ``7ae4d4c`` and ``5d52822``:

* ``b823434``: every failing path of rel-23's 100 MHz base started at
  ``u_core.mem_rd[2]``, which ends scan chain 3 and so counts as a port
  register. The clock stage had given it a delay buffer from the placement
  estimate (-128 ps from the register mean); on routed wires it stood
  +141 ps behind the mean and the buffer cost the gate enables 0.22 ns.
  The same step left ``u_ref_addr.s1_addr[4]`` +179 ps behind the mean
  (+214 and +221 ps in trials t-tap and t-tap2). After the repairs on
  extracted wires, the route stage now removes such a buffer where the
  register stands nearer the mean without it and its inputs keep the setup
  margin (four of fifteen on rel-23's base), and routed leaves split from
  0.20 ns at ss, after t-tap2 read 157.5 ps at tt behind a leaf of
  0.218 ns.
* ``0a6f79f``: the instruction memory's taps aim 0.28 ns behind the
  register mean in place of 0.15 ns. On rel-24's base the gate enables
  still bound (+0.016 ns, from ``u_core.mem_rd[4]`` through 8.7 ns of
  forwarding, branch and fetch-compare logic), while the memory's clock
  pins stood +0.12 and -0.10 ns from the mean, since the trims end short
  of their aim, and its read data kept 0.8 ns. The routed pins then came
  later than the clock stage's estimate: on rel-27's base the port 1 pin
  stood 0.49 ns behind the register mean at ss, over the 3% of the period
  that the grade's targets allow a macro clock pin (``73aa842`` corrects
  the setting's comment, which had claimed the opposite).
* ``d9c35ee``: the repair rounds on routed wires price every net exactly.
  rel-25's base failed sign-off's electrical check on two pins of one
  register file net (``u_core._00811_``, 1.545 ns at ss), whose route went
  round (0.29 pF of wire between cells 185 um apart); the flow's final
  extraction read 1.367 ns. rel-26 showed that this does not mend it: the
  net read 1.546 ns at sign-off again. The repair rounds mend limits only
  where the flow reads a limit broken, and the flow's extraction reads
  this net 12% below sign-off's.
* ``5d52822``: a split leaf's buffer, and a relocated leaf driver, keep
  out of soft blockages. rel-25's and rel-26's routed split put a buffer
  in the change order's area, and rel-25's change order then failed the
  frozen check, since its placement moved that clock buffer by 0.46 um.
* ``7ae4d4c`` only gathers three copies of the lock, place and release loop
  into one procedure, after the duplicate-code report named them.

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
           clock buffers on a tree already over its limit. Taken at 0.21 ns
           into 88e98a7
mp         The STATUS fix's edit search on rel-18's change order with 96
           entries: one spare buffer, 2 rewires, checked on four pattern
           sets; on the base the same inverter fix as with 32. Taken into
           7825c99
t1         rel-18's 83.3 MHz clock-stage database routed with
           ``route(trunk_alone)``: no router violation, setup +0.325 ns by
           the flow's extraction, floorplan check passed (367 trunk wire
           shapes). Taken into 319c62e
s2         rel-18's 83.3 MHz placement through the clock stage with the
           leaf split at 0.21 ns and the port-register leaf delay: seven
           leaves split, the result port's leaf 273 ps from the mean before
           and 85 ps after, 1,074 ``clk`` buffers and inverters (1,098),
           setup after repair +0.372 ns. Taken into 88e98a7
r1         rel-19's 100 MHz placement through the clock stage with cones
           rebuilt by setup repair: +0.135 ns after repair (+0.010 ns),
           39,820 cells and 385,171 um2 (36,632 and 391,066). Taken into
           8318c25, at the clock stage alone after rel-20
l1         rel-19's routed 100 MHz base with leaves over 0.22 ns at ss split
           and routed again: four leaves split, the worst register leaf
           from 0.241 to 0.216 ns at ss, no router violation, setup by the
           flow's extraction -0.120 to -0.158 ns. Taken into d1ed59a
t-tap      rel-23's 100 MHz placement with the instruction memory's taps
           aimed 0.35 ns behind the mean: sign-off setup +0.0005 ns (still
           from ``mem_rd[2]`` behind its delay buffer), the memory's clock
           pins +0.23 and +0.14 ns from the mean, port-register skew
           220.8 ps at ``s1_addr[4]``. Not taken
t-tap2     The same at 0.60 ns: sign-off setup +0.154 ns, but the memory's
           clock pins up to +0.55 ns from the mean (section 11.4 of the
           specification allows 3% of the period), six clock pins at up
           to 157.5 ps at tt, port-register skew 214.0 ps. Not taken; its
           slews led to the routed split at 0.20 ns in b823434
=========  ===============================================================

The ``clk`` count of the 83.3 MHz base rose from 970 in release 1.6 to
1,098 in rel-18. The trials below, on rel-18's placement at the clock
stage, name the tree builder's own buffers (777 in rel-18); none brought
the count down.

===============  ==============================================================
Trial            Tree builder's buffers at the clock stage
===============  ==============================================================
skew limit       777 with the tree's skew limit at 0.29 ns, the value that its
                 own message named (0.15 ns in the flow)
gate copies      777 with the tree builder allowed to copy gates: none copied
gate split       803 with every gate whose registers spread over 600 um split
                 into copies by region (41 copies), as specification section
                 13.4 proposed
other balancing  768 without waiting for later trees, 773 with latency built as
                 skew, 777 without insertion delays, 776 with no skew limit
slew limits      847 with clusters of 64, 948 and 969 at register slew limits
                 of 0.22 and 0.20 ns, 997 at a tree slew aim of 0.17 ns
placement        774 without the timing-driven placer's register spreading
                 (the same placement), 797 with the register file held in a
                 region of the datapath block's east part, where its quarters
                 lay out by bit (median spread 708 um)
===============  ==============================================================

The cause was found by placing four netlist and flow pairs with the same
settings and building their trees the same way:

=============================================  =============  ===================
Netlist and flow                               Tree builder   Register file
                                                              quarters' spread
=============================================  =============  ===================
Release 1.6's RTL and flow (``9cdf230``)       684            median 475 um
Release 1.6's RTL, flow of ``7825c99``         681            median 462 um
The mended RTL, release 1.6's flow             867            median 1,052 um
The mended RTL and flow (rel-19)               774            median 680 um
=============================================  =============  ===================

The mended netlist places the core's vector write-back registers
(``wb_vector_word``) north of the data memory (median y 1,028 um against
639 um) and pulls part of the register file, which they write, into the
channel north of that memory and up the east column. The quarters' leaves
then take 428 buffers against 308. The count
stands in ``signoff/pending`` with these attempts.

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
passed through all nine chains. The walk did not know the ``bufbuf``
cell that repair had put on chain 2 (fixed in ``3e33547``). Hold, IR
drop, DRC, LVS, antennas, equivalence, coverage, mutants, the scan shift
and reset from X passed on every level that was built.


6 Runs of record
================

The machine was replaced after rel-22, and the build folders of rel-19 and
rel-22 were lost with it. Run ``rel-23`` cloned commit ``a4217d1`` twice
into empty folders, with the locked files copied beside the checkout, and
ran ``make signoff-83 SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` and ``make
signoff-100`` alike side by side from 02:24 UTC on 24 December. Its
83.3 MHz levels equal rel-19's in every figure of sign-off and of the own
checks, and it is the 83.3 MHz run of record. ``signoff run --release``
and ``make views`` on the base and the change order followed in that
clone. Its 100 MHz base equals rel-22's; its change order missed setup by
0.069 ns. Runs ``rel-24`` to ``rel-28`` then built the 100 MHz grade alone
at ``b823434``, ``0a6f79f``, ``d9c35ee``, ``5d52822`` and ``06a36ca``
(section 3), each in a clean clone; rel-28 is the 100 MHz run of record,
and ``73aa842`` changes a comment alone. The commits after ``a4217d1``
change the 100 MHz grade alone or leave the 83.3 MHz layouts as they
were: the 83.3 MHz base and change order rebuilt from rel-23's placements
at ``7ae4d4c``, ``d9c35ee``, ``5d52822`` and ``06a36ca`` gave final DEFs
equal to rel-23's byte for byte each time; the STATUS fixes were not
rebuilt, their scripts being unchanged.

The verdicts of the runs of record were::

    SIGNOFF OPEN innsbruck_me: 28 passed; open: goals
    SIGNOFF OPEN innsbruck_me-eco: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-metal: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-eco-metal: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-100: 28 passed; open: goals
    SIGNOFF OPEN innsbruck_me-100-eco: 29 passed; open: goals

    release: SIGNOFF FAIL innsbruck_me: 29 passed; failed: goals
    release: SIGNOFF FAIL innsbruck_me-eco: 30 passed; failed: goals
    release: SIGNOFF FAIL innsbruck_me-metal: 30 passed; failed: goals
    release: SIGNOFF FAIL innsbruck_me-eco-metal: 30 passed; failed: goals

The open goal is the die area on every level, as in every release; at the
release bars it fails, since pending rows do not apply there. The change
order's 400-cell goal and the fixes' goal of no cell changed passed. With
the locked files beside the clones, ``lock`` passed on every level. At the
release bars the locked bench alone caught 27 of 30 mutants (90%; release
1.6: 26), and the runs with the extra bench's directed cases caught all
30. One of the three survivors at the release bars holds ``head_ref`` at 0
in the fill unit's ``ref_hold``, so no S1 read is ever held;
``held_sad`` and ``held_sad_effects`` catch it.

The table compares the runs of record with release 1.6 (run rel-14).
Setup and hold are sign-off's at ss and ff; skew, reset and tree figures
are the own checks'.

=============================  =================  =================  =================  =================
Figure                         B 1.6 / rel-23     C 1.6 / rel-23     B100 1.6 / rel-28  C100 1.6 / rel-28
=============================  =================  =================  =================  =================
Setup, ns                      +0.341 / +0.343    +0.339 / +0.287    +0.232 / +0.202    +0.155 / +0.036
Hold, ns                       +0.075 / +0.095    +0.074 / +0.095    +0.071 / +0.068    +0.071 / +0.070
Clock slew at tt, worst ps     within / 145.7     within / 147.2     within / 136.3     within / 136.3
Slews over limit (data)        0 / 0              0 / 0              0 / 0              0 / 0
clk buffers and inverters      970 / 1,074        970 / 1,074        1,208 / 1,099      1,208 / 1,099
Port-register skew, ss         1.33% / 1.50%      1.24% / 1.37%      1.59% / 1.72%      1.59% / 1.65%
Reset assertion, ss, ns        +0.899 / +0.897    +0.871 / +0.866    +0.527 / +0.478    +0.510 / +0.464
Workload power, mW             100.72 / 101.67    100.88 / 101.86    110.35 / 111.11    110.59 / 111.33
Cells added or moved           -                  265 / 289          -                  297 / 333
Floorplan check                pass / pass        -                  fail / pass        -
=============================  =================  =================  =================  =================

B+F equals B and C+F equals C in every sign-off figure, with no cell
changed. B+F rewires one spare inverter, as before; C+F rewires one spare
buffer to two pins (612 um of new wire on met1 to met4), found with the
search window of ``7825c99``, and is proved equivalent to the fixed
change order's RTL. Detailed routing ended with no violation on every
level, and ``pin-check`` passed on both bases. The 83.3 MHz clock slew
peaks at 147.2 ps at tt on a register file leaf, within the limit by
2.8 ps.

The 100 MHz runs compare as below (sign-off's setup and electrical
checks, the base's own skew check):

========  =========  ====================================  ====================================
Run       Commit     Base                                  Change order
========  =========  ====================================  ====================================
rel-23    a4217d1    FAIL: setup -0.048 ns at the          FAIL: setup -0.069 ns
                     instruction memory's gate enables
rel-24    b823434    OPEN: setup +0.016 ns at the gate     FAIL: setup -0.003 ns, one
                     enables; skew 183.0 ps                endpoint (``mem_rd[4]``)
rel-25    0a6f79f    FAIL: two pins of one net at          FAIL: setup -0.025 ns, the same
                     1.545 ns; setup +0.200 ns             slews, frozen
rel-26    d9c35ee    FAIL: the same two pins at            not run
                     1.546 ns
rel-27    5d52822    FAIL: the same two pins at            FAIL: the same two pins at
                     1.546 ns; setup +0.199 ns             1.555 ns; setup +0.012 ns
rel-28    06a36ca    OPEN: setup +0.202 ns; skew           OPEN: setup +0.036 ns; 333 cells
                     171.9 ps                              added or moved
========  =========  ====================================  ====================================

rel-28 ran ``make signoff-100 SIGNOFF_FLAGS=--record SIGNOFF_CORES=4``
in a clean clone of ``06a36ca`` from 06:25 UTC. Both 100 MHz levels give
SIGNOFF OPEN, the die-area goal alone open. The change order keeps
+0.036 ns of setup, short of the grade's +0.10 ns target. The instruction
memory's taps aim 0.28 ns behind the register mean, and on rel-27's base,
whose clock stage rel-28 repeats, its port 1 clock pin stood 0.49 ns
behind the mean at ss, over the 3% of the period that the grade allows a
macro clock pin; no own check measures that target. ``make views GRADE=100
REV=100`` was run on rel-27's base, not on rel-28's, when this record was
written.

7 Open
======

The core's EBREAK wait (``runs/ebreak-mend.rst``) changed the netlist
again, and its runs took up what these runs left open: the ``clk`` tree
count, C100's setup and the instruction memory's clock pin. The record of
those runs states what stays open.
