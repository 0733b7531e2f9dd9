.. ===========================================================================
.. ebreak-mend.rst : EBREAK wait for older me.sad, layout runs
.. ===========================================================================

======================================
Innsbruck-ME EBREAK wait, layout runs
======================================

1 Change
========

Specification section 4.1 halts the core on EBREAK once all older
instructions have completed, and a ``me.sad`` completes in S6, where its
row is accumulated. The core let an EBREAK leave EX while the SAD pipeline
still held an older ``me.sad``. RUN fell two cycles later, and
``me_ref_addr`` cleared the valid flags of the stages in flight, so with
zero or one instruction between the last ``me.sad`` and the EBREAK its row
was never accumulated.

Commit ``1e0e043`` holds the EBREAK in EX while ``sad_busy`` or
``track_busy`` is set, as ``me.best`` waits. ``sad_hold`` comes only with
S1 valid, so the wait also covers a held S1 read, whose term it replaces.
The halt table of the interface now counts from the cycle in which the
EBREAK leaves EX (``1d6d974``).

2 Tests
=======

The directed case ``ebreak_drain`` (``8b1062d``) runs two programs on the
kept accumulators, with zero to seven no-operations between the last
``me.sad`` and the EBREAK of the first. The second program's best word is
due as 0x2FD000F8 (cost 12,240) at every spacing.

============  ===========================================  ===================
Spacing       RTL before ``1e0e043``                       RTL of ``1e0e043``
============  ===========================================  ===================
0 and 1       0x1FE000F8, the last row dropped (FAIL)      0x2FD000F8
2 to 7        0x2FD000F8                                   0x2FD000F8
============  ===========================================  ===================

The case runs in ``make pr-tests`` and, with the ports alone, in
sign-off's extra bench. The held-read mutants gained ``ebreak_stall``,
which lets the EBREAK leave EX while it waits; ``ebreak_drain`` kills it
with the probes and with the ports alone. ``make held-mutants`` now gives
a mutant that every case passes to the equivalence checker, against the
unmutated RTL, and counts it as equivalent only on a proof
(``d3c3541``). Its result::

    held-mutants: PASS, 7 killed, 1 proved equivalent of 8

The proof of ``best_take`` took 4 s. ``held-mutants-equiv-bad`` runs the
same proof on ``res_push`` and passes only when the checker finds the
difference, which it did in 45 s.

3 Layout run rel-29
===================

The change alters the synthesized netlist of every level, so both grades
were laid out anew. Run ``rel-29`` cloned commit ``538f4ce`` twice into
empty folders, with the locked files beside the checkouts, and ran ``make
signoff-83 SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` and ``make
signoff-100`` alike side by side from 09:26 UTC; both ended within an
hour. The verdicts were::

    SIGNOFF OPEN innsbruck_me: 28 passed; open: goals
    SIGNOFF OPEN innsbruck_me-eco: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-metal: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-100: 28 passed; open: goals
    SIGNOFF OPEN innsbruck_me-100-eco: 29 passed; open: goals

The STATUS fix of the change order (C+F) was not built. The edit search
fixed the host's read of STATUS (``u_regs.rdata_hold[0]``) with one spare
buffer, then found no substitution point of at most two spare cells for
the core's load of STATUS (``u_core.wb_memory[0]``)::

    sink sets that fix every changed endpoint 4 (97 not fitting, 0 cones too large)
    stopped: no substitution point with an implementation of at most 2 spare cells

A reach of 250 and 400 um and windows of 200 and 400 nets stopped the same
way. The core's ``halted`` flop reaches both endpoints through a buffer
and two inverters, so the sinks that must move stand on two nets, and the
search built sink sets from the loads of one net only. Since ``a166ad6``
it also offers the loads behind a net's buffer and inverter chain. On
rel-29's change order it then finds one spare buffer (``spare_59_buf_0``)
and three rewires, about 363 um of new wire, checked on four fresh pattern
sets; on the base it gives the same edit list as before. The small case
``split_tree`` of ``make metal-cases`` fails with the old search and
passes with the new one. C+F has not been laid out with that edit list. ``runs/signoff.csv`` holds rel-29's figures for the five levels that
were built, and rel-23's for C+F.

The table compares rel-29 with the runs of record of the stall mend (rel-23
at 83.3 MHz, rel-28 at 100 MHz). Setup and hold are sign-off's at ss and
ff; skew, reset and tree figures are the own checks'.

=============================  =================  =================  =================  =================
Figure                         B rel-23 / 29      C rel-23 / 29      B100 rel-28 / 29   C100 rel-28 / 29
=============================  =================  =================  =================  =================
Setup, ns                      +0.343 / +0.325    +0.287 / +0.324    +0.202 / +0.118    +0.036 / +0.073
Hold, ns                       +0.095 / +0.075    +0.095 / +0.075    +0.068 / +0.089    +0.070 / +0.089
Clock slew at tt, worst ps     145.7 / 121.9      147.2 / 121.9      136.3 / 124.6      136.3 / 128.3
clk buffers and inverters      1,074 / 942        1,074 / 942        1,099 / 1,188      1,099 / 1,188
Port-register skew, ss         1.50% / 1.57%      1.37% / 1.43%      1.72% / 1.68%      1.65% / 1.55%
Reset assertion, ss, ns        +0.897 / +0.775    +0.866 / +0.757    +0.478 / +0.582    +0.464 / +0.524
Workload power, mW             101.67 / 98.57     101.86 / 98.74     111.11 / 111.24    111.33 / 111.52
Search, cycles                 678 / 678          678 / 678          677 / 677          677 / 677
Cells added or moved           -                  289 / 249          -                  333 / 362
=============================  =================  =================  =================  =================

The search row is sign-off's ``bench_search_cycles``, within 1,100 on
every level; the change order's search at depth 32 reads 906. IR drop is
0.26% at 83.3 MHz and 0.32% at 100 MHz, and DRC, LVS, antennas and the
equivalence of each netlist with its RTL passed on every level built.
The 83.3 MHz tree now holds 942 buffers and inverters, within the limit of
1,000: on this netlist the vector register file's quarters took fewer
leaves, with the flow unchanged. The 100 MHz tree holds 1,188 (release
1.6: 1,208).

The 100 MHz base failed the floorplan check in two ways. Its scan chain
walk stopped after 582 flops of chain 2 at a ``clkinvlp_4`` that repair
had put on the chain, which the walk did not know (fixed in ``bff93ca``),
and the trunk nets from the pin cell and the north head run along the
north read-bus strip, as in release 1.6.

4 Checks added after rel-29
===========================

No own check measured the grade's limit on macro clock pins, 3% of the
period from the register mean. Since ``048b960`` the skew check lists every
macro clock pin in every scene and fails above that limit. Run on rel-29's
layouts, the 83.3 MHz base is within it (worst bank 6 port 1, -171.1 ps,
1.43%), and the 100 MHz base is not::

    func_slow   clk      3.884   -335.5    3.36  g_bank[2].u_bank.u_sram.u_macro/clk1
    func_slow   clk      4.392    172.3    1.72  u_imem.u_macro/clk1

The instruction memory's port 1 pin, 0.49 ns behind the mean on rel-27,
stands at +172.3 ps here, within the limit.

5 Run rel-30 and the change order's STATUS fix
==============================================

Run ``rel-30`` repeated rel-29 at commit ``bff93ca`` in clean clones, with
the macro pin check and the chain walk fix in. The final DEFs of both bases
equal rel-29's byte for byte, and every sign-off figure is rel-29's. The
83.3 MHz base passed the floorplan, skew and tree checks. The 100 MHz
base's floorplan check now fails on the two trunk nets alone, and its skew
check on bank 2's port 1 clock pin::

    FAIL: func_slow clk macro clock pin g_bank[2].u_bank.u_sram.u_macro/clk1 -335.5 ps (3.36%) from the register mean, over the limit of 3.00%

rel-30's own C+F stopped in the edit search as rel-29's did. In the same
clone, updated to ``3787173``, ``make eco-metal-signoff`` then built C+F
with the search of ``a166ad6`` on rel-30's change order::

    cell    spare_59_buf_0           sky130_fd_sc_hd__buf_4     A=_3412_, X=metal_1
    rewire  eco_179/A1: net8184 -> metal_1
    rewire  eco_187/A2: net8184 -> metal_1
    rewire  u_core._08209_/A1: net802 -> metal_1
    SIGNOFF OPEN innsbruck_me-eco-metal (not signed off): 29 passed; open: goals

Detailed routing ended with no violation, no cell was added, moved,
resized or removed, and the netlist is equivalent to the fixed change
order's RTL. Setup is +0.324 ns, hold +0.075 ns and power 98.74 mW, as on
C.

``signoff run --release`` then ran in that clone on the four 83.3 MHz
levels::

    SIGNOFF FAIL innsbruck_me: 29 passed; failed: goals
    SIGNOFF FAIL innsbruck_me-eco: 30 passed; failed: goals
    SIGNOFF FAIL innsbruck_me-metal: 30 passed; failed: goals
    SIGNOFF FAIL innsbruck_me-eco-metal: 30 passed; failed: goals

The failed goal is the die area alone on every level, as in every release,
since pending rows do not apply at the release bars. The release bars were
not run on the 100 MHz levels.

6 Trials
========

These ran on copies of rel-23's 83.3 MHz placement through the clock stage
and are in no run of record.

=========================  ==========================================================
Trial                      ``clk`` buffers and inverters at the clock stage
=========================  ==========================================================
as the flow                1,074, equal to rel-23
slew aim 0.195 / 0.210 ns  1,161 / 1,212 (``-max_slew`` given)
without timing             1,074 (the tree builder's ``-no_timing``)
no tree balance            1,074
cell load derate 1.0       1,074
buffer distance 300 um     1,233
matched stages resized     998: a short matched stage takes a slower delay cell in
                           place of a chain in front of it; setup after repair at
                           the clock stage fell from +0.372 to +0.219 ns
=========================  ==========================================================

The leaves below the vector register file's gates drive about seven
registers each, far below the slew aim and the cluster size, and none of
the tree builder's options changed that. The last trial was not taken,
since rel-29's netlist met the limit with the flow unchanged.

7 The 100 MHz targets: trials and run rel-31
============================================

Three targets of release 1.6 were still missed at 100 MHz after rel-30:
C100's setup (+0.073 ns against +0.10 ns), bank 2's port 1 clock pin
(-335.5 ps against 300 ps) and the 83.3 MHz tree count, which rel-29 had
already mended. Each trial below started from rel-30's 100 MHz placement
and its own clock stage, and was judged by sign-off's timing group
(``--only timing``, with ``frozen`` for the change order) and the own
checks named.

7.1 Causes
----------

* C100: the change order's repair could size only the new cells and the
  drivers of the nets they touch. Its worst path ran from
  ``u_core.wb_funct3[1]`` through the core's forwarding gates, a full adder
  of the new wrap logic (0.84 ns) and the base ``u_ref_addr._103_``
  (a22o_1) into ``u_ref_addr.s1_addr[3]``; the base gates stood at their
  first sizes. The new loads on the forwarding nets also slowed base paths
  that pass no new cell (``u_core.ex_rs1_value[21]`` fell from +0.377 to
  +0.083 ns in trial c100t).
* Bank pins: every bank clock pin stood 35 to 336 ps before the register
  mean at ss, since that mean rose by 0.16 ns after the last trim round,
  which aimed the macro taps at the mean.
* The 100 MHz base itself: the repair rounds on extracted wires aimed at
  +0.05 ns by the flow's extraction, which reads some paths worse and
  others better than sign-off's. With the bank taps moved, sign-off read
  +0.085 ns on the fill's write data into bank 7 (trial b100k).

7.2 Changes
-----------

* ``38303d7``, ``6f60d41``: after the new logic is repaired, the 30
  combinational base cells of longest delay on the 50 worst paths that
  pass a new cell or the driver of a changed net, and are still below the
  change order's margin, may be sized; setup repair runs again. At
  83.3 MHz no such path is left (``Path cells: 0``).
* ``6fd8708``: in the 100 MHz grade the bank taps aim 0.15 ns behind the
  register mean.
* ``43f81d2``: in the 100 MHz grade the repair rounds on extracted wires
  aim at +0.12 ns. The trunk routed alone was tried again there (r12t):
  clean and within the floorplan check, but with less setup on both levels,
  so it stays off in that grade.
* ``3f6aea9`` lowered the slew at which a new flop takes a clock leaf to
  0.16 ns and was reverted by ``ddf9540`` (section 7.4).

7.3 Trials
----------

======  ========================================  =========  ==========================================
Trial   Layout                                    Setup, ns  Other figures
======  ========================================  =========  ==========================================
c100p   change order on rel-30's 100 MHz base,    +0.117     336 cells added, 37 moved
        20 path cells
b100k   base with the bank taps late              +0.085     macro pins -170.4 to +80.7 ps
r12     b100k's clock stage, rounds at +0.12 ns   +0.144     equal to rel-31's base
r12t    r12 with the trunk routed alone           +0.113     floorplan check passed
c100t   change order on r12t, 20 path cells       +0.083     ``ex_rs1_value[21]`` slowed
c100u   change order on r12t, ``6f60d41``         +0.091     384 cells added or moved
c100v   change order on r12, ``6f60d41``          +0.144     383 cells added or moved
======  ========================================  =========  ==========================================

Every trial's detailed route ended without violation. ``runs/runs.csv``
has a row for each.

7.4 Run rel-31
--------------

Run ``rel-31`` cloned commit ``43f81d2`` twice into empty folders, with the
locked files beside the checkouts, and ran ``make signoff-83
SIGNOFF_FLAGS=--record SIGNOFF_CORES=4 THREADS=8`` and ``make signoff-100``
alike side by side from 17:15 UTC. The verdicts were::

    SIGNOFF OPEN innsbruck_me: 28 passed; open: goals
    SIGNOFF OPEN innsbruck_me-eco: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-metal: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-eco-metal: 29 passed; open: goals
    SIGNOFF OPEN innsbruck_me-100: 28 passed; open: goals
    SIGNOFF OPEN innsbruck_me-100-eco: 29 passed; open: goals

The final DEFs of all four 83.3 MHz levels equal rel-30's byte for byte,
C+F included (one spare buffer, three rewires), and so does every
sign-off figure of them. The 100 MHz base equals trial r12 and the change
order trial c100v.

=============================  ==================  ==================
Figure                         B100 rel-30 / 31    C100 rel-30 / 31
=============================  ==================  ==================
Setup, ns                      +0.118 / +0.144     +0.073 / +0.144
Hold, ns                       +0.089 / +0.125     +0.089 / +0.125
Clock slew at tt, worst ps     124.6 / 124.7       128.3 / 124.8
Worst macro clock pin, ss      3.36% / 1.71%       -
Port-register skew, ss         1.68% / 1.80%       1.55% / 1.67%
Reset assertion, ss, ns        +0.582 / +0.660     +0.524 / +0.607
Workload power, mW             111.24 / 111.49     111.52 / 111.80
Cells added or moved           -                   362 / 383
``clk`` buffers and inverters  1,188 / 1,182       1,188 / 1,182
=============================  ==================  ==================

The search took 677 cycles on both levels, 906 at depth 32. IR drop is
0.32%, and DRC, LVS, antennas and the equivalence with the RTL passed on
both. Every macro clock pin now lies within 3% of the period (worst bank
3's port 0 at -170.6 ps, then the data memory's port 0 at -150.2 ps), and
the skew check passes.

Own checks that failed on the 100 MHz levels:

* ``check-floorplan`` on the base: the pin cell's trunk net runs along the
  north read-bus strip in 8 segments on met3; the north head's net no
  longer does. ``check-floorplan-trunk-bad`` then fails too, since its
  damaged copy fails for that reason as well.
* ``check-clock-tree``: 1,182 buffers and inverters (section 7.5).
  ``check-clock-tree-bad`` fails for the same reason as the trunk case.
* ``eco-check`` on the change order: the reserve leaf carries five of the
  eight RING_DEPTH flops and reads 0.192 ns of slew at ss, over the leaf
  bound of 0.18 ns with which the change order chooses leaves (rel-30:
  0.178 ns). Sign-off's clock slew at tt, 150 ps, passes.

Commit ``3f6aea9`` lowered that bound to 0.16 ns and the change order was
laid out and signed off again in rel-31's 100 MHz clone. The check reads
its bound from the same setting, so it failed four flops at 0.168 ns
against 0.160 ns, and sign-off's setup fell to +0.015 ns on the base path
``u_core.ex_rs1_value[18]``, slowed by the new loads on the forwarding
nets (386 cells added or moved). ``ddf9540`` reverted it, and the change
order was laid out again in that clone at ``ddf9540``. Every sign-off
figure came out as the first time (the first layout was overwritten by the
second and not kept for a byte comparison), ``eco-check`` failed as before,
and the rclk walk passed.

``signoff run --release`` then ran on all six levels. Each gave SIGNOFF
FAIL on the die-area goal alone, as in every release, since pending rows do
not apply at the release bars. ``make views`` ran on the 83.3 MHz base of
rel-30 (equal to rel-31's) and ``make views GRADE=100 REV=100`` on rel-31's
100 MHz base; both view checks passed, and the integration notes now give
their figures.

7.5 The 100 MHz clock tree
--------------------------

The tree builder gives each of the vector register file's gated quarters
of 32 flops two to seven leaves (most three or four) at 83.3 MHz and three
to eleven (most five or six) at 100 MHz, with up to three levels
(``u_vrf._0040_``: 3 cells and 717 um of wire at 83.3 MHz, 16 cells and
2,504 um at 100 MHz). The quarters are
placed apart: the mean half-perimeter of the register file's gated nets
of 16 to 40 flops (70 nets and 64 nets) is 559 um on rel-30's
83.3 MHz placement, in columns about 30 to 80 um wide, and 1,115 um on the
100 MHz placement, in boxes of about 350 x 380 um. The builder's buffers
count 689 at 83.3 MHz and 912 at 100 MHz. The placement of the register
file at 100 MHz was not changed.

8 Open
======

* 100 MHz: the ``clk`` tree count (1,182 against 1,000, section 7.5),
  the pin cell's trunk net along the north read-bus strip, and
  the reserve leaf of the 100 MHz change order's new flops (0.192 ns
  against the 0.18 ns of ``eco-check``).
* The die-area goal on every level, as in every release.
