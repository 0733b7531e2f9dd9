.. ===========================================================================
.. status-fix.rst : the STATUS fix as a metal-only change
.. ===========================================================================

===================================
Innsbruck-ME STATUS fix record
===================================

1 Change
========

The STATUS fix (specification section 8.1) takes RUNNING from the register
block as RUN and not HALTED, in place of the core's run state. Its RTL,
bench and mutant runs are in ``eco/``, and ``make metal-src`` and ``make
eco-metal-src`` apply them to copies of the base and of the change order.
Each fixed revision was made on its start's routed and filled database by
``flow/metal_eco.tcl``, from the edit list that ``flow/metal_patch.py``
found between the start's final netlist and the synthesized fixed RTL. The
figures below come from release run ``rel-5`` (commit ``8dc6258``), on the
gated base of release 1.3. Release 1.2's fix (run ``rel-3``) used the
spare inverter of cluster 59 on both revisions; the gated base routes the
bit differently, and the script chose other spares.

In both starts the RUNNING bit reaches two changed endpoints: the register
read data (``u_regs.rdata_hold[0]``) and the core's load path. No other
endpoint changes. A rewire longer than 150 um takes a spare cell instead of
an existing net, so each fix takes one spare cell.

2 Edit lists
============

The edit lists are given below as the script wrote them. ``metal_1`` is the
new net of the spare cell.

Base (``build/innsbruck_me_metal``)::

    chosen point net725 with 1 rewires, function needed on 78 patterns, new wire about 267 um
    substitution point net725, 1 of 1 functional loads rewired
    new function: inv(A=_3412_)
    spare spare_16_inv_0 (inv) at (1438.88, 511.36) um, 29.0 um from the pins' centroid
    rewire rebuffer4112/A from net725 to metal_1, 121 um from its new driver

Change order (``build/innsbruck_me_eco_metal``)::

    substitution point _3411_, 2 of 3 functional loads rewired
    new function: buf(A=_3412_)
    spare spare_8_buf_0 (buf) at (1252.58, 514.08) um, 10.2 um from the pins' centroid
    rewire load_slew8327/A from _3411_ to metal_1, 179 um from its new driver
    rewire rebuffer725/A from _3411_ to metal_1, 159 um from its new driver

In the change order one point feeds both endpoints through two of its three
loads, so a single spare buffer serves. Each list was checked by the script
on four sets of fresh random patterns (7,035 compared points on the base
and 7,051 on the change order, none differing), with every scan chain of
the same length as before, and by the equivalence checker on the routed
netlist against the fixed RTL (equivalent in 7 and 9 s).

3 Nets rerouted
===============

Only the changed nets were routed, in a session that held every other net
as special wiring on met1 to met4 (35,446 held nets on the base and 35,683
on the change order). The tables give the new wiring.

Base:

==================  ==========  ======================================
Net                 Length um   Layers and vias
==================  ==========  ======================================
``_3412_``          295.7       met1 213.3, met2 82.4; 25 vias
``metal_1``         131.6       met1 109.8, met2 20.4, met3 1.4; 18 vias
``spare_16_lo``     43.7        met1 27.8, met2 16.0; 31 vias
``net725``          0.0         no load, wire removed
==================  ==========  ======================================

Change order:

==================  ==========  ===========================================
Net                 Length um   Layers and vias
==================  ==========  ===========================================
``_3411_``          84.8        met1 11.4, met2 73.4; 11 vias
``_3412_``          484.4       met1 288.5, met2 131.5, met3 54.3, met4 10.2;
                                48 vias
``metal_1``         239.0       met1 147.1, met2 86.4, met3 5.5; 30 vias
``spare_8_lo``      49.1        met1 31.0, met2 18.1; 34 vias
==================  ==========  ===========================================

The router found no violation and no antenna fault, so no repair ran. The
byte comparison with the start (``make metal-check``) found every held net,
cell, fill cell, pin and special wire unchanged, and it failed as it must
on copies with one held net or one fill cell moved by one track (``make
metal-check-bad``).

4 Timing
========

Slack through the changed nets and rewired pins, in ns, before and after
the fix (``make metal-timing`` and ``make eco-metal-timing``, extracted
parasitics). A dash in the record means no timed path, as on the tie net.

Base:

==========================  ==========  ==============  ==============
Path through                Scene       Start           Fixed
                                        setup / hold    setup / hold
==========================  ==========  ==============  ==============
``_3412_``                  func_slow   7.857 / 1.131   6.392 / 1.495
``_3412_``                  func_fast   10.586 / 0.317  10.120 / 0.446
``rebuffer4112/A``          func_slow   6.057 / 3.938   6.392 / 3.890
``rebuffer4112/A``          func_fast   9.960 / 1.098   10.120 / 1.136
==========================  ==========  ==============  ==============

Change order:

==========================  ==========  ==============  ==============
Path through                Scene       Start           Fixed
                                        setup / hold    setup / hold
==========================  ==========  ==============  ==============
``_3412_``                  func_slow   4.486 / 0.922   2.191 / 1.892
``_3412_``                  func_fast   9.559 / 0.244   8.806 / 0.550
``load_slew8327/A``         func_slow   4.007 / 5.280   2.762 / 6.529
``load_slew8327/A``         func_fast   9.588 / 1.465   9.218 / 1.870
``rebuffer725/A``           func_slow   3.234 / 6.579   2.191 / 7.885
``rebuffer725/A``           func_fast   9.095 / 1.861   8.806 / 2.277
==========================  ==========  ==============  ==============

The whole-block slack at sign-off is in ``release-1.3.rst``: the fix left
the worst setup slack of each revision unchanged (+0.378 and +0.375 ns) and
the change order's worst hold slack at +0.097 ns against +0.100.

5 Release 1.4
=============

Release run ``rel-8`` (commit ``30b0bd4``) made the fix on the bases of the
synchronous core reset. In the first release attempt, ``rel-6``, the
script's best point on the base was the input of ``rebuffer813``, an
inverter whose output drives both the register read logic and the next
flop's scan input, and its chain check then found::

    scan chain fault: scan_in[2] ends at broken after u_regs.halted$_DFFE_PP_ (2 scan loads), was scan_out[2]
    no edit list written

Commit ``10fb4a0`` leaves a sink set out of the search when it reaches a
scan input through buffers or inverters. The base's fix then took one spare
buffer and two rewires, and the change order's one spare inverter and two
rewires, as listed in ``release-1.4.rst``. Sign-off ``frozen`` found no cell
added, moved, removed or resized on either, with 4 and 6 nets rerouted.
The setup and hold slack in ns through the changed nets and pins, from the
fix's timing step at the start and on the fixed layout, is given below for
the base.

==========================  ==========  ==============  ==============
Path through                Scene       Start           Fixed
                                        setup / hold    setup / hold
==========================  ==========  ==============  ==============
``_3412_``                  func_slow   7.445 / 0.778   6.887 / 1.138
``_3412_``                  func_fast   10.422 / 0.183  10.268 / 0.340
``u_core._08325_/A2``       func_slow   6.901 / 3.115   7.142 / 3.235
``u_core._08325_/A2``       func_fast   10.177 / 0.836  10.408 / 0.912
``u_regs._0453_/A1``        func_slow   6.868 / 3.359   6.887 / 3.232
``u_regs._0453_/A1``        func_fast   10.127 / 0.921  10.268 / 0.941
==========================  ==========  ==============  ==============

The fix left the worst setup slack of the base at +0.505 ns and moved the
change order's from +0.365 to +0.369 ns; the worst hold slack stayed at
+0.068 and +0.065 ns.
