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
figures below come from release run ``rel-3`` (commit ``40ccce6``).

In both starts the RUNNING bit reaches two changed endpoints: the register
read data (``u_regs.rdata_hold[0]``) and the core's load path
(``u_core.wb_memory[0]``). No other endpoint changes. The new function is
the inverse of ``u_regs.halted``, whose output net ``_3427_`` the start
already has, but about 250 um of new wire from the point to be fed. A
rewire longer than 150 um takes a spare cell instead, so a spare inverter
of cluster 59, in the pocket east of the south row beside the register
block, drives it.

2 Edit lists
============

The edit lists are given below. ``_3427_`` is the output net of the flop
``u_regs.halted``, and ``metal_1`` the new net of the spare inverter.

Base (``build/innsbruck_me_metal``)::

    substitution point u_core._02027_, 1 of 1 functional loads rewired
    new function: inv(A=_3427_)
    spare spare_59_inv_0 (inv) at (1719.02, 522.24) um, 59.1 um from the pins' centroid
    rewire rebuffer9179/A from u_core._02027_ to metal_1, 65 um from its new driver

Change order (``build/innsbruck_me_eco_metal``)::

    substitution point u_core._02027_, 1 of 1 functional loads rewired
    new function: inv(A=_3427_)
    substitution point net12096, 1 of 1 functional loads rewired
    new function: the existing net metal_1
    spare spare_59_inv_0 (inv) at (1719.02, 522.24) um, 53.3 um from the pins' centroid
    rewire rebuffer9179/A from u_core._02027_ to metal_1, 65 um from its new driver
    rewire eco_227/A1 from net12096 to metal_1, 114 um from its new driver

In the change order the register read and the load path reach the bit
through different gates, because the change order's edit copied the
register read logic. No single point mends both, so the script takes two
points in turn, and checks the whole list at once. Its first attempt at the
change order stopped with "no substitution point with an implementation of
at most 2 spare cells"; the script was then extended to successive points
(commit ``b22a587``). The next list fed the second point from an existing
net driven by an ``a21oi_1``, 236 um away, which broke that net's slew and
capacitance limits at sign-off (1.85 ns against 1.5 ns, 56.6 fF against
44.9 fF); since commit ``9a40f46`` the script puts no new load directly on
a net whose driver has drive 1, and both points take the spare inverter's
output.

Each list was checked by the script on four sets of fresh random patterns
(6,835 and 6,851 compared points, none differing), with every scan chain of
the same length as before, and by the equivalence checker on the routed
netlist against the fixed RTL (equivalent in 10 s each). The old driver
nets ``u_core._02027_`` and ``net12096`` lost their only load and keep
their drivers with open outputs.

3 Nets rerouted
===============

Only the changed nets were routed, in a session that held every other net
as special wiring on met1 to met4. The tables give the new wiring.

Base:

==================  ==========  ======================================
Net                 Length um   Layers and vias
==================  ==========  ======================================
``_3427_``          232.9       met1 184.9, met2 47.9; 16 vias
``metal_1``         64.7        met1 43.9, met2 20.7; 4 vias
``spare_59_lo``     42.4        met1 32.6, met2 9.9; 33 vias
``u_core._02027_``  0.0         no load, wire removed
==================  ==========  ======================================

Change order:

==================  ==========  ===========================================
Net                 Length um   Layers and vias
==================  ==========  ===========================================
``_3427_``          434.6       met1 177.8, met2 99.6, met3 153.2, met4 4.0;
                                27 vias
``metal_1``         140.0       met1 101.2, met2 33.3, met3 5.5; 11 vias
``spare_59_lo``     39.6        met1 27.0, met2 12.6; 32 vias
``net12096``        0.0         no load, wire removed
``u_core._02027_``  0.0         no load, wire removed
==================  ==========  ===========================================

The router found no violation and no antenna fault, so no repair ran. The
byte comparison with the start (``make metal-check``) found every held net,
cell, fill cell, pin and special wire unchanged (39,674 held nets on the
base and 39,895 on the change order), and it failed as it must on copies with one held net or one fill
cell moved by one track (``make metal-check-bad``).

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
``_3427_``                  func_slow   6.965 / 1.034   6.411 / 1.508
``_3427_``                  func_fast   10.363 / 0.276  10.142 / 0.442
``rebuffer9179/A``          func_slow   5.418 / 4.081   6.411 / 3.460
``rebuffer9179/A``          func_fast   9.832 / 1.122   10.142 / 0.973
==========================  ==========  ==============  ==============

Change order:

==========================  ==========  ==============  ==============
Path through                Scene       Start           Fixed
                                        setup / hold    setup / hold
==========================  ==========  ==============  ==============
``_3427_``                  func_slow   4.461 / 1.429   3.963 / 1.917
``_3427_``                  func_fast   9.755 / 0.406   9.611 / 0.554
``rebuffer9179/A``          func_slow   5.811 / 4.246   6.026 / 4.356
``rebuffer9179/A``          func_fast   9.925 / 1.210   10.036 / 1.239
``eco_227/A1``              func_slow   4.749 / 5.192   5.277 / 4.589
``eco_227/A1``              func_fast   9.601 / 1.382   9.879 / 1.288
==========================  ==========  ==============  ==============

The whole-block slack at sign-off is in ``release-1.2.rst``: the fix left
the worst setup and hold slack of each revision unchanged.
