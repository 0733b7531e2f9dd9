.. ===========================================================================
.. signoff-3.rst : first sign-off run on the 2280 x 1520 um die
.. ===========================================================================

==============================================
Innsbruck-ME sign-off run on the smaller die
==============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the base revision at commit
``37c20a3`` on the 2280 x 1520 um die and ran the whole sign-off command,
then the project's own checks. The verdict was::

    SIGNOFF FAIL innsbruck_me (not signed off): 26 passed; failed: ir,
    electrical; open: goals

The die-area goal stays open through its pending row. Two checks failed.

2 Failures
==========

``electrical`` found one SRAM read-data pin over its capacitance limit in
both modes at the slow and typical corners::

    capacitance/func/ss_100C_1v60: 1 pins over; worst
    g_bank[7].u_bank.u_sram.u_macro/dout1[28] 28.99 fF (at most 27.56)

The flow had read that net under the limit, so its repair left it alone.
Sign-off extracts on its own and reads a few percent more capacitance, as it
does slew. Repair now keeps 10% of each capacitance limit in hand (commit
``81d971f``), as it keeps 15% of each slew limit.

``ir`` could not run, because the feed points in
``signoff/innsbruck_me.power.toml`` still listed the strap ends of the
2337 x 1558 um die::

    error drop/VDD: power.sources: ['met4', 1009.94, 1557.2] lies on no wire of VDD

The feed points were generated again from the new grid (264 on VDD and 265
on VSS), and ``make signoff`` now refreshes the committed file from the grid
before it runs the command (commit ``a6c36bb``).

3 Figures
=========

The main figures of the run are given below against run ``so-2``.

=====================================  ===============  ===============
Figure                                 ``so-2``         ``so-3``
=====================================  ===============  ===============
Die                                    2337 x 1558 um   2280 x 1520 um
Synthesized cells                      27,733           27,512
Cells after layout (area)              413,960 um2      384,051 um2
Setup slack, func, ss_100C_1v60        +0.373 ns        +0.357 ns
Hold slack, func, ff_n40C_1v95         +0.122 ns        +0.111 ns
Routed wire                            2.75 m           2.80 m
Power on the workload                  135.6 mW         133.9 mW
=====================================  ===============  ===============

The own checks ran after a rebuild of the clock tree and routing stages,
since the repair margins had changed in the meantime, so they apply to the
layout of run ``so-4``: the floorplan check, the port-register skew, the
scan shift of the final netlist and the reset simulation from unknown state
all passed.
