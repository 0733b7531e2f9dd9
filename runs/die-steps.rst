.. ===========================================================================
.. die-steps.rst : arrangements and die steps below the released die
.. ===========================================================================

====================================
Innsbruck-ME die steps, release 1.1
====================================

1 Runs
======

Release 1.0 closed on a 2280 x 1520 um die (3,465,600 um2). The runs below
looked for a smaller die, from the synthesized netlist of 27,522 cells
(286,602 um2). Each ran the flow at the commit named in the table of runs
with a settings file that set the die height (and, for the memories-north
trials, the arrangement), at 8 threads. The change order was replayed on
each smaller base with ``make eco-final`` and its base folder, at 4 threads.
Sign-off timing on a trial was ``signoff run --only
slack,electrical,clocks,parasitics`` on a copy of the configuration that
named the trial's files.

2 Arrangements
==============

The specification derives each arrangement's smallest die (section 10.3,
``flow/derive_outline.py``). The plan's arrangement is bound by its datapath
block, since both memories take 1,426 um of the band, and derives 2274.5 um
at the 55% density that closed in release 1.0. Lowering or turning bank 7
below the keep-out frees the north row but pushes the data memory west, so
both derive a larger die. Only the memories-north arrangement widens the
datapath block.

That arrangement was reviewed from the requirements and the specification
alone before layout (design review section 3, FP-1 to FP-11) and was run to
global routing twice on a 2228.1 x 1485.4 um die. Both overflowed at the
band's east end, where banks 5 and 7 stand turned under a memory::

    [WARNING GRT-1285] 751 nets must cross the edge of the area from
    (1366.2, 496.8) to (1911.3, 1041.9) um, but at these settings the router
    counts 378 tracks across it, so the route can't finish.

In ``s11_q1485`` the core was drawn east of the data memory, next to the
keep-out, by the data memory's second port (picture
``memories_north_place.png``, drawn from that run's placed DEF). With the data memory moved west
of the instruction memory (``s11_q2_1485``) 667 nets met 372 tracks. With a
60 um channel for each port that faces another macro, the arrangement
derives 2295 um, larger than the plan's. It was rejected.

3 Steps of the plan's arrangement
=================================

The plan's arrangement was then taken from the smallest die that holds it
(2207.4 um, 3.248 mm2) to 2265 um. Heights were chosen on the 6.9 um grid
of the SRAMs' top edges, since the north row snaps down to it and a height
between two grid steps adds only width. The figures are given below.
Global-route setup is after the tree and repair. Overflow is the router's
congestion report, the tracks above the adjusted capacity summed by
direction (met1 and met3 carry the horizontal tracks, met2 and met4 the
vertical); the router does not break it down by layer. "Edges short" counts
gcell edges with more wires than free tracks. Cell area is after the finish
stage, taps included. A picture of each finished step is in ``steps/``,
drawn from its final DEF.

===============  ==============  =======  ========  =============  =============  =======  ===========  ========================
Run              Die (um)        Start    Cells     Global route   Overflow       Edges    Flow slack   Sign-off timing
                                 util.    (um2)     setup (ns)     H / V          short    (ns)
===============  ==============  =======  ========  =============  =============  =======  ===========  ========================
``s11_p1471.6``  2207.4 x 1471.6 26.2%    405,397   -1.595         8,361 / 6,199  2        +0.063       not run
``s11_p1481.7``  2222.6 x 1481.7 25.3%    404,850   -0.603         5,460 / 4,170  0        +0.133       not run
``s11_p1488.6``  2232.9 x 1488.6 24.5%    409,848   -1.762         5,947 / 4,057  2        +0.137       hold -0.012 ns
``s11_p1495.5``  2243.3 x 1495.5 24.0%    417,611   -1.604         8,215 / 4,100  0        +0.060       setup -0.061 ns, port
                                                                                                        skew 0.879 ns
``s11_p1500``    2250 x 1500     23.5%    412,000   -1.848         6,919 / 3,118  1        +0.106       setup +0.016 ns
``s11_p1510``    2265 x 1510     22.7%    409,023   -0.089         4,910 / 1,597  0        +0.073       every check but the
                                                                                                        die-area goal
===============  ==============  =======  ========  =============  =============  =======  ===========  ========================

Every step routed with no marker and met timing in the flow after repair
on extracted wires, but only the 2265 um die reached detailed routing with
the least overflow, no edge short of free tracks and timing nearly met at
global route; the release 1.0 layout on 2280 um had 7,099 tracks over. Below it, sign-off
found the margins gone: one lane's adder chain 16 ps from the limit at
2250 um, the aligner to lane 2 61 ps short at 2243 um and a fill input
12 ps short of hold at 2233 um. The whole sign-off of ``s11_p1510`` passed
28 checks and failed only the die-area goal (3,420,150 um2) and ``record``,
which has no row for a trial's name::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 3.4202e+06 (at most 2.79e+06)

4 The change order on the smaller bases
========================================

The change order is a script on the routed base. Replayed unchanged, it
missed setup on every smaller base, always on the data memory's second
port into ``u_core.wb_memory[6]`` through the new register read gates
(-0.391 ns at 2265 um, -0.215 at 2250 and -0.934 at 2233). The path
crosses the data memory twice: its read data leaves the memory's north
edge, and the register values that the core merges with it come from
``me_regs``, which the placer puts in the pocket east of the south row. On
the 2280 um die the same gates stood in that pocket and the revision closed
with +0.047 ns in the flow. Pricing the routed repair for a core with room gained
78 ps (-0.313 ns at 2265 um)::

    Startpoint: u_dmem.u_macro (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.wb_memory[6]$_DFFE_PP_
       0.47   11.08 v u_dmem.u_macro/dout1[6]
       0.62   11.99 ^ eco_179/Y (sky130_fd_sc_hd__a221oi_4)
       1.02   13.39 v u_core._08260_/X (sky130_fd_sc_hd__a221o_2)
       1.02   15.60 ^ load_slew5675/X (sky130_fd_sc_hd__buf_2)
              -0.39   slack (VIOLATED)

The plan places ``me_regs`` in the middle of the band, beside
``me_ref_addr``. A trial drew it there with an inclusive region around the
low-density area (about two thirds of its cells inside, its centre 80 um
from the region's middle). On the 2265 um die (``s11_r1510``) the change
order then placed all 137 new cells in its area and the load path no
longer failed: sign-off timing passed on the base and on the revision. The
flow read -0.117 ns on ``scan_out[7]`` for the revision, against a
reference register that the new clock sinks had moved, and sign-off did not
confirm it. Both revisions failed sign-off's slew limit on one net, a
1.5 mm two-pin net that the router had led round the data memory::

    fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer8088/A 1.502 ns (at most 1.5)

The flow's extraction gives that pin 1.36 ns, inside the limit but outside
the 15% margin. The routed repair calls its design repair only where a
limit is broken, so no margin reaches it: a 20% margin (``s11_r2_1510``)
left the net as it was. Lowering the slew limit itself by 20% while the
routed repair runs (``s11_r3_1510``) mended it: sign-off timing then passed
on the base (setup +0.152 ns, hold +0.056 ns, every slew within its limit)
and slack and slews passed on the replayed change order (+0.085 ns in the
flow, 137 cells in its area). That layout, however, left one met1 spacing
marker, a core net against the keep-out's obstruction above a cell placed
against the keep-out's edge, and three antenna violations, on the base and
on the change order alike::

    violation type: Metal Spacing
        srcs: net:u_core._05494_ obstruction:
        bbox = (2064.9150, 1342.3750) - (2065.0000, 1342.6050) on Layer met1

Its whole sign-off was stopped once the flow reported them. The next run
(``s11_r4_1510``) kept the rows 2 um clear of the keep-out and added a last
antenna repair and route after the routed repair. The base then routed
with no marker and no antenna violation and met sign-off timing and slews
(+0.375 ns in the flow), but the change order replayed on it missed
sign-off setup on its own wrap path, the path of review finding CO-1::

    fail setup/func/ss_100C_1v60: -0.084285 ns (at least 0),
    u_core.mem_rd[3]$_DFFE_PP_/Q to u_ref_addr.s1_addr[5]$_DFFE_PP_/D;
    1 of 12095 endpoints miss

The base's placement decides where ``me_ref_addr`` and the core's issue
stage stand, and with it the slack that the change order's wrap finds.

5 Result
========

No die below the released one closed on both revisions within this
release. The base alone closed at 2265 um (whole sign-off, die-area goal
aside) and met sign-off timing by 16 ps at 2250 um. What bound the die is
the change order, whose script may not change: on every smaller base it
missed setup, first through the register read path while ``me_regs`` stood
in the south-east pocket, and, once ``me_regs`` was drawn to the middle of
the band, on its wrap into ``me_ref_addr`` by 84 ps. The flow therefore
keeps the plan's arrangement on the 2280 x 1520 um die for release 1.1, and
the trial scripts are withdrawn: the memories-north arrangement of
``d6f8f92`` and ``002c454`` and ``ca52c55`` to ``e1197ff`` in ``2ceceec``
and ``647116c``, and the last trial (``ea6c238``, ``8b753ab``) in
``3be76ba``. A smaller die needs the change order's wrap and register read
paths given slack in the base, for example by placing ``me_ref_addr``,
``me_regs`` and the core's issue stage together, before the change order is
replayed.

The table below sets the released die against the best steps.

=========================  ====================  ==================  ==================  ==================
Figure                     Released (``rel-1``)  ``s11_p1510``       ``s11_r3_1510``     ``s11_r4_1510``
=========================  ====================  ==================  ==================  ==================
Die (um)                   2280 x 1520           2265 x 1510         2265 x 1510         2265 x 1510
Die area (um2)             3,465,600             3,420,150 (-1.3%)   3,420,150 (-1.3%)   3,420,150 (-1.3%)
Base sign-off              28 passed             28 passed           timing and slews    timing and slews
                                                                     pass; 1 marker, 3   pass; no marker
                                                                     antennas
Base setup, hold (ns)      +0.212, +0.096        +0.110, +0.078      +0.152, +0.056      +0.375, +0.068
                                                                                         (flow)
Change order setup (ns)    +0.053                -0.391 (flow)       sign-off slack      -0.084 (sign-off)
                                                                     passes
=========================  ====================  ==================  ==================  ==================

6 Not checked
=============

The steps below 2250 um had sign-off timing only where the table says, and
the two smallest had none. Runs ``s11_r3_1510`` and ``s11_r4_1510`` had no whole sign-off, and
the change order's clock checks on ``s11_r3_1510`` did not finish. The memories-north arrangement was not taken
past global routing, so its power hook-up, pin access and DRC were not
checked (design review FP-1 and FP-7). Heights between the grid steps were
not run. The change order's sign-off was run on no smaller base but
``s11_r1510`` (timing only).
