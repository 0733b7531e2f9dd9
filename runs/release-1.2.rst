.. ===========================================================================
.. release-1.2.rst : release run of the four revisions
.. ===========================================================================

=====================================
Innsbruck-ME release 1.2 run
=====================================

1 Run
=====

Release 1.2 is commit ``40ccce6``. Run ``rel-3`` cloned the repository at
that commit into an empty folder with an empty build folder, and nothing in
the clone changed while it ran but the figures file that ``--record``
writes. It ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt the base with its spare cells from
the RTL to GDS and ran the sign-off command and the own checks on it; then
built the change order on the base's routed database and the STATUS fix on
the same database side by side, each followed by the command and its own
checks; then the STATUS fix on the change order's routed database, with the
same. ``signoff run --release`` and ``make views`` followed on all four
revisions in the same clone. The clone had no copy of the locked files
beside it, so its ``lock`` check had nothing to compare; ``signoff run
--only lock`` passed on all four configurations in the working checkout,
where the lock is compared.

A first attempt at commit ``9a40f46`` stopped in its second step: with the
change order and the base's fix built side by side, the stamp of the change
order's equivalence proof hashed the patched sources before they existed,
and the change order's sign-off never ran. Commit ``40ccce6`` makes that
stamp wait for the change order's synthesis, and the release was run again
from it. The base and the base's fix of the first attempt gave the figures
of ``rel-3`` to the last digit.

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
(3,465,600 um2 against at most 2,790,000); the change order's 400-cell goal
and the fixes' goal of no cell changed passed.

Every check of the command passed on all four revisions but the die-area
goal, which stays open through ``signoff/pending`` in the normal runs and
fails the release bars, which allow nothing open. The run recorded the
figures of all four revisions in ``signoff.csv``, which is committed with
this record.

2 Spare cells: before and after
===============================

The base of release 1.2 differs from that of release 1.1 (run ``rel-2``)
only by the spare-cell stage: 76 clusters, 988 cells and 9,224 um2, fixed
before global placement (specification section 10.5). The table compares
the two. Overflow is read from the router's log and congestion report: the
tracks above the adjusted capacity after repair at global route, where
detailed routing starts, and in the last report, written by the routed
repair's incremental global route, summed by direction. After repair at
global route the router found free tracks on every edge over the adjusted
capacity in both runs, and detailed routing left no violation in either. The figures of ``rel-2`` were read again from its
layout, rebuilt at commit ``66edf1c`` for this record; its wire length
equals that of ``rel-2`` (2,818,046 um).

======================================  ==============  ==============
Figure                                  rel-2 (1.1)     rel-3 (1.2)
======================================  ==============  ==============
Setup slack, func, ss (ns)              +0.212          +0.230
Setup slack, shift, ss (ns)             +3.975          +4.435
Hold slack, ff (ns)                     +0.096          +0.082
Cell area after layout (um2)            387,906         399,210
of it spare cells (um2)                 0               9,224
Wire length (um)                        2,818,046       2,920,477
Power on the workload (mW)              133.84          134.90
Overflow after global-route repair      3,483 tracks    4,712 tracks
                                        on 3,096 edges  on 3,587 edges
Overflow, last report (H / V)           4,783 / 2,316   3,827 / 1,052
Port-register skew (ps)                 230             133
======================================  ==============  ==============

Cell area grew by 11,304 um2: 9,224 um2 of spare cells and 2,080 um2 of
other cells, which the tree and repair steps placed on the changed
placement (the synthesized netlist is the same). The base gained 18 ps of
setup margin and lost 14 ps of hold margin. Its wire grew by 102,431 um
(3.6%), of which the spare cells' tie nets carry 3,763 um (summed from the
final DEF); the rest came with the placement that formed round the fixed
clusters. After repair at global route more tracks stood over the adjusted
capacity, and in the last report fewer.

3 Change order on the new base
==============================

The change order replayed on the base with spares. Its edit list compared
the spare flops' data pins, which no synthesized netlist holds, and stopped
on the first try; commit ``0879820`` leaves unused spare cells (outputs
driving nothing) out of the compared points, and the replay is otherwise
unchanged. In ``rel-3`` its edit list gave 137 new cells, 24 moved pins and 19 dead gates, checked on two sets of
fresh patterns (6,851 compared points, none differing). Layout added 224
cells and moved 13 (237 against the goal of at most 400); the legalizer
moved those 13 over up to 12 rows, ``eco_121`` by 215.6 um, for want of a
nearer free site. ``make eco-check`` found every new flop on a base clock
leaf and in a scan chain, and every macro, special wire and via as in the
base. The routed netlist is equivalent to the changed RTL, and the whole
sign-off passed but for the die-area goal, with setup +0.229 ns against
+0.053 ns in release 1.1.

4 STATUS fix
============

The fix of both revisions is recorded in ``status-fix.rst``: the edit
lists, the spare cells used, the nets rerouted and the timing through them.
In ``rel-3``:

* Base: one spare inverter (``spare_59_inv_0``) and one rewire; four nets
  rerouted on met1 and met2; sign-off ``frozen`` found no cell added,
  moved, removed or resized and no change to the base layers, placement,
  ports, pins, pin order, outline, clock tree, via4 or met5.
* Change order: the same inverter and two rewires; five nets rerouted on
  met1 to met4; ``frozen`` as for the base.
* Both routed netlists are equivalent to their fixed RTL (10 s each), and
  the bench's ``status`` run passed on the RTL and on the netlists in the
  sign-off command, with every other bench run of the revision.

5 Figures
=========

The main figures of the four revisions in run ``rel-3``. B is the base, C
the change order, B+F and C+F each with the STATUS fix.

=================================  =============  =============  =============  =============
Figure                             B              C              B+F            C+F
=================================  =============  =============  =============  =============
Die (um)                           2280 x 1520    B's            B's            C's
Synthesized cells                  27,512         27,896         28,378 *       27,737 *
Spare cells (um2)                  988 (9,224)    B's            B's            B's
Cells after layout (um2)           399,210        401,105        399,210        401,105
Cells added and moved                             237            0              0
Nets rerouted                                                    4              5
Setup slack, func, ss (ns)         +0.230         +0.229         +0.230         +0.229
Setup slack, shift, ss (ns)        +4.435         +1.666         +4.435         +1.663
Hold slack, ff (ns)                +0.082         +0.085         +0.082         +0.085
Port-register skew (ps)            133            131            133            131
Wire length (um)                   2,920,477      2,988,582      2,919,783      2,987,330
Static IR drop                     0.32%          0.32%          0.32%          0.32%
Power on the workload (mW)         134.90         135.07         134.90         135.07
Search cycles, depth 0             678            678            678            678
Search cycles, ring depth 60, 32                  747, 906                      747, 906
Line and branch coverage           99.3, 97.5%    99.5, 98.4%    99.3, 97.5%    99.5, 98.4%
Mutants caught (all, control)      100, 100%      100, 100%      100, 100%      100, 100%
Bench runs                         8              12             9              12
=================================  =============  =============  =============  =============

Cells marked * are the synthesis of the fixed RTL, which the edit list is
drawn from; the fixed layouts hold their start's cells. The wire of the
fixed revisions is shorter than their start's because the old driver nets
lost their wires. The change order with the fix runs its ``status`` test in
the same bench run as ``ring_regs``, so that it keeps twelve runs.

6 Own checks
============

The own checks ran after each sign-off run and all passed. Their lines
were::

    Floorplan check: passed
    check-floorplan-bad: PASS, the check failed on build/innsbruck_me/check/bad_spares.def as it must
    Port register skew: within the limits
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    scan-shift-bad: PASS, the shift failed as it must
    reset-x: PASS on the RTL and the synthesized netlist
    eco-equiv: final.v against the changed RTL EQUIVALENT (exit 0) in 9 s
    PASS: every new flop sits on a base clock leaf and in a scan chain
    PASS: every macro and every special wire and via as in the base
    scan-shift final.v: PASS: 5760 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist
    metal-equiv: final.v against the fixed RTL EQUIVALENT (exit 0) in 10 s
    PASS: every held net, cell, pin and special wire as in the base
    PASS: every macro and every special wire and via as in the base
    metal-check-bad: PASS, the check failed on build/innsbruck_me_metal/metal/bad_net.def as it must
    metal-check-bad: PASS, the check failed on build/innsbruck_me_metal/metal/bad_fill.def as it must
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist
    eco-metal-equiv: final.v against the fixed change order RTL EQUIVALENT (exit 0) in 10 s
    PASS: every held net, cell, pin and special wire as in the base
    PASS: every macro and every special wire and via as in the base
    eco-metal-check-bad: PASS, the check failed on build/innsbruck_me_eco_metal/metal/bad_net.def as it must
    eco-metal-check-bad: PASS, the check failed on build/innsbruck_me_eco_metal/metal/bad_fill.def as it must
    scan-shift final.v: PASS: 5760 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist

The floorplan check of the base gave the spare cells by region and the
largest distance from each module's flops to the nearest unused spare of
each kind (um)::

    region     clusters  cells  area um2
    band_west        11    143      1335
    datapath         41    533      4976
    band_east        11    143      1335
    other            13    169      1578
    total            76    988      9224

    module        flops    inv  nand2   nor2  aoi21  oai21   mux2   xor2    buf    dff
    me_core        1506    166    162    157    154    165    161    156    150    157
    me_regs         133    143    139    134    135    146    142    137    133    144
    me_result       138    131    127    123    120    135    130    125    135    133
    me_ref_addr      98    100     96     91     95    103     99     93     97    101
    me_tracker       70    109    105    100     96    107    103     98     94    100
    me_fill          94     96     99    104    109     99    103    110    102    109

The check passed, so no cluster stands in a pin gap, the low-density
area, a read-bus strip or the aligner's fan-out box, or within 5 um of
them. The damaged copy, with cluster ``spare_0`` moved into the low-density
area, failed the check on that cluster alone, as it must.

7 Views
=======

``make views`` built and checked the hand-off views of all four revisions
in the clone, each from its own layout folder, and every check passed. The
views of the change order's fix were started with the same command while
the release bars ran, to save time, and the release script's own step then
found them up to date. Each timing model was written in a session with one corner loaded. The models'
clock-to-output at ``res_data[0]`` and that of flat timing, late, at the
slow corner, and the flat timing of the netlist without supply pins in the
func mode were:

==========  ===============  ===============  ================  ===============
Revision    Model / flat ss  Model / flat ff  Setup, hold ss    Setup, hold ff
            (ns)             (ns)             (ns)              (ns)
==========  ===============  ===============  ================  ===============
B           6.146 / 6.140    2.204 / 2.204    0.128, 0.391      3.884, 0.086
C           6.190 / 6.184    2.216 / 2.216    0.126, 0.391      3.813, 0.086
B+F         6.146 / 6.140    2.204 / 2.204    0.128, 0.391      3.884, 0.086
C+F         6.190 / 6.184    2.216 / 2.216    0.126, 0.391      3.814, 0.086
==========  ===============  ===============  ================  ===============

These use the layout tool's extraction; sign-off's own extraction gave the
slack of section 5. The netlists have 38,149 cells (B, B+F) and 38,430 (C,
C+F) with the macros; the drivers without parasitics, 1,308 to 1,315 of
them, drive nothing, most being the spare cells' open outputs and the
macros' unused read data pins. The integration notes take their tables
from the base's views (``make views-figures``).

8 Open and not checked
======================

The die-area goal is open on all four revisions (``die-steps.rst``). DRC
ran without the density rules, and DRC and LVS took the SRAMs as black
boxes. SRAM timing and power rest on a typical-only view, so figures that
use them are estimates. The RTL checks rest on random cycles for the lanes'
row sums. The STATUS fix's edit list is found by random simulation; the
equivalence proof of each routed netlist establishes it. The fix's
spare-flop path (reset and chain place of a used spare flop) has not been
used on either revision and has run only on the small cases of ``make
metal-cases``.
