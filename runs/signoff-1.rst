.. ===========================================================================
.. signoff-1.rst : first whole sign-off run of the routed base
.. ===========================================================================

==================================
Innsbruck-ME first sign-off run
==================================

1 Run
=====

``make signoff`` ran the whole sign-off command on the routed base of run
``rt-make_4`` (commit ``675cd93``, placement of ``pl-final``), in both modes
and at the three corners. It passed 27 checks and failed two, so the verdict
was SIGNOFF FAIL. The main figures are listed below.

=====================================  ================
Figure                                 Value
=====================================  ================
Setup slack, func, ss_100C_1v60        +0.564 ns
Setup slack, shift, ss_100C_1v60       +4.140 ns
Hold slack, both modes, ff_n40C_1v95   +0.089 ns
Clock latency (slow corner)            5.07 ns
Port-register skew                     229 ps
Clock slew at registers (typical)      105 ps
Power on the workload                  134.6 mW
Static IR drop                         0.41% (7.4 mV)
Router violations                      0
Cells after layout (area)              416,967 um2
=====================================  ================

The IR figure was taken with the supplies fed over every block pin that the
grid leaves at the die edge, since the configuration named no feed points.

2 Failures
==========

**structure.** The lines from the report were::

    FAIL  structure    5 of 6 items passed, 36 s
            fail unread_input: 2 unread inputs not listed under [[allow]]
            what = "unread_input": reg_addr[0], reg_addr[1]

The register block ignored the two low bits of the captured offset, so an
unaligned offset reached a register. The interface says that offsets not
listed read 0 and ignore writes, and the reference model already answered
so. The register block now decodes the whole offset (commit ``7f95f96`` and
its bench check of every offset that names no register). No ``[[allow]]``
entry was written.

**drc.** The lines from the report were::

    FAIL  drc          3 of 4 items passed, 1673 s
            fail rule/npc.2: 6 of 'npc.2 : min. npc spacing ...' at
            (906.58, 1075.89), (956.26, 744.05), (1058.54, 1007.63) and 3 more

At each marker an ``and2_0`` of a lane abuts a ``buf_1`` that setup repair
placed beside it. The two cells' implant shapes come closer than the rule
allows. ``and2_0`` is now barred in synthesis and in every repair step.

3 Not checked
=============

The DRC deck was run without the density rules, and the SRAMs were checked
as black boxes by both DRC and LVS. The RTL check rests on random cycles for
98 of 17,923 compare points (the lanes' row sums). The figures were recorded
in ``runs/signoff.csv`` by ``--record``, and the next run compares them.
