.. ===========================================================================
.. signoff-5.rst : base sign-off run on the 2280 x 1520 um die
.. ===========================================================================

==============================================
Innsbruck-ME base sign-off on the smaller die
==============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the base revision at commit
``eab6447`` on the 2280 x 1520 um die and ran the whole sign-off command in
both modes at the three corners, then the project's own checks. The verdict
was::

    SIGNOFF OPEN innsbruck_me (not signed off): 28 passed; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record

Every check passed. The only open item is the die-area goal, which stands in
``signoff/pending`` with its figure and cause (``outline.rst``)::

    OPEN  goals        1 of 2 items passed

The run before it, ``so-4`` at commit ``81d971f``, failed ``electrical`` on
the same read-data pin as ``so-3`` (``g_bank[7]`` ``dout1[28]`` at 28.86 fF
against 27.56 fF), although repair then kept a 10% capacitance margin. The
flow's extraction gave that net 23.4 fF of wire and sign-off's 26.3 fF, and
the flow's repair never flagged the macro pin. The net ran 100 um from the
pin to a repair buffer near the capture flop, because the strip above the
data memory is held at 10% density during placement and the flop sits
outside it. Commit ``eab6447`` puts a buffer beside every SRAM output pin
whose load stands more than 40 um away (87 pins). The capacitance items then
passed with the rest.

2 Figures
=========

The main figures are given below against the signed-off base of run
``so-2`` on the larger die.

=====================================  ===============  ===============
Figure                                 ``so-2``         ``so-5``
=====================================  ===============  ===============
Verdict                                PASS             OPEN (die area)
Die                                    2337 x 1558 um   2280 x 1520 um
Die area                               3,641,046 um2    3,465,600 um2
Starting utilization                   19.5%            21.9%
Synthesized cells                      27,733           27,512
Cells after layout (area)              413,960 um2      387,906 um2
Setup slack, func, ss_100C_1v60        +0.373 ns        +0.212 ns
Setup slack, shift, ss_100C_1v60       +5.700 ns        +3.975 ns
Hold slack, func, ff_n40C_1v95         +0.122 ns        +0.096 ns
Clock latency (slow corner)            4.88 ns          4.60 ns
Port-register skew                     176 ps           230 ps
Clock slew at registers (typical)      94 ps            109 ps
Power on the workload                  135.6 mW         133.8 mW
Static IR drop                         0.35%            0.32%
Routed wire                            2.75 m           2.82 m
DRC markers                            0                0
Line and branch coverage               99.3%, 97.5%     99.3%, 97.5%
Mutants caught (all, control)          100%, 100%       100%, 100%
=====================================  ===============  ===============

3 Own checks
============

The project's own checks ran after the command. The floorplan check first
failed on every chain from 4 on, because it traced chains only through
buffers, inverters and delay gates, and hold repair had put delay buffers
(``clkdlybuf4s50_1``, 21 of them) on scan paths. The chains were whole, as
the scan shift simulation showed. The check now follows those cells too,
and it passed on the same layout::

    OPEN: starting utilization 21.94% is not within 2 points of 46%
    Scan chain 7: 710 flops on clk
    Scan chain 8: 79 flops on rclk
    Floorplan check: passed
    Port register skew: within the limits
    scan-shift final.v: PASS: 5752 flops in 9 chains, memories unchanged
    reset-x: PASS on the RTL and the synthesized netlist

4 Not checked
=============

DRC ran without the density rules, and DRC and LVS took the SRAMs as black
boxes. The RTL check rests on random cycles for 99 of 17,929 compare points
(the lanes' row sums). SRAM timing and power rest on a typical-only view, so
the figures that use them are estimates.
