.. ===========================================================================
.. outline.rst : outline trials at the 46% target and below
.. ===========================================================================

==========================================
Innsbruck-ME outline and smallest die
==========================================

1 Runs
======

The runs below took the synthesized netlist of 27,512 cells (286,602 um2)
through the flow at commit ``375de31``, each with a settings file that set
the die or the arrangement. The ``rt-`` runs went on to the finished layout
and the ``ol-`` runs to global routing after placement. The base at commit
``156c154`` is the flow default that came out of them. Global-route figures
after placement are taken before the clock tree, so the clock net is one
net of 3,710 pins there.

2 What the 46% outline offers
==============================

The die that 46% gives is 2040 x 1360 um. Its free core, less the ten
macros and the keep-out, is 622,272 um2. The macros obstruct met1 to met4
over their whole area and met5 carries only power, so every signal wire of
the block runs in that free core. The table below sets it against the base
layout of run ``so-2`` (2337 x 1558 um), which routed with 413,960 um2 of
cells and 2.75 m of wire. Track length is the free core divided by each
layer's pitch (0.34, 0.46, 0.68 and 0.92 um), less a quarter of met1 for the
rails and a fifth of met4 for the straps. Wire is scaled from ``so-2`` by
the die's side.

====================  ==========  ==========  ==========  ==========
Figure                46% die     2207 um     2280 um     ``so-2``
====================  ==========  ==========  ==========  ==========
Die area (mm2)        2.775       3.248       3.466       3.641
Free core (um2)       622,272     1,093,974   1,305,690   1,480,728
Cells and taps share  68%         39%         33%         30%
Track length (m)      4.18        7.35        8.77        9.95
Wire (m)              2.40        2.59        2.68        2.75
Wire over tracks      57%         35%         31%         28%
====================  ==========  ==========  ==========  ==========

Routing binds first. Every layout that closed used under a third of the
free core's tracks, and the 46% die would need 57%. The global router says
the same: at the 46% die (run ``ol-north_memory46``) its capacity on met1 to
met4 was 363,100 edge tracks against a demand of 424,685 (117%), while the
2280 um die had 772,344 against 391,573 (51%) and ``so-2`` 887,883 against
377,302 (42%). Placement area alone would allow the 46% die at 68% average
density, but only if the channels and strips held cells as densely as the
datapath.

3 Growth from synthesis to layout
=================================

Cells grew by 44% from synthesis to the routed ``so-2`` layout. Each stage's
additions were counted by ``make growth-report``, which sorts cells by the
names that layout gives what it inserts. The table gives the area in um2
after routing.

==============================  ===========  ===========
Kind                            ``so-2``     base 2280
==============================  ===========  ===========
Synthesized netlist             288,612      286,602
Scan flops (swap)               +36,004      +36,005
Sizing and restructured gates   +1,219       +6,250
Design repair buffers           58,953       29,707
Rebuilt logic (setup repair)    3,943        1,331
Hold buffers                    6,494        1,774
Clock tree                      17,277       20,750
Port buffers                    727          732
Antenna repair                  732          900
Total cells                     413,960      384,051
==============================  ===========  ===========

Design repair was the largest addition. Of its 9,000 to 10,000 buffers in
``so-2``, most sat on the fill bus to all ten macros, the core reset tree,
``scan_en``, the core's long nets to the data memory and the VRF's and
aligner's fan-out to the lanes. They answered a limit of 0.75 ns set on the
whole design, though the constraints meant it only for the SRAM address and
mask pins, whose own 0.04 ns no cell meets. The SRAM view copy now holds
those pins to 0.75 ns and the rest of the design keeps the library's 1.5 ns,
which halved the repair buffers. The setup repair at the clock tree and at
global routing also rebuilt logic cones: on the 2280 um die it added 5,217
cells (27,815 um2) for 26 ps, and the layout without it routed with the same
slack (+0.209 ns against +0.211 ns, runs ``rt-h1520`` and
``rt-h1520_noremap``), so it is off. The scan swap follows from full scan,
and the clock tree from 5,752 flops, 64 clock gates and ten macros.

4 An arrangement at the 46% die
===============================

Two rows of macros leave a band of about 510 um at the 46% height. A row
holds at most four banks (1,954 um) or two memories and a bank, and the
north row loses 225 um to the keep-out, so the rows hold at most seven
macros and at least three stand in the band. Every split was worked out:

* both memories in the band at its ends (the plan's, and the three trials of
  ``floorplan-trials.rst``) leaves about 0.31 mm2 of datapath between them and
  strips 47 um tall above and below the memories;
* the memories in the north row, which then holds no bank, leaves four banks
  for the band, turned so that they span it, and a datapath under 0.2 mm2;
* one memory in the north row with two banks (run ``ol-north_memory46``)
  leaves the other memory and two turned banks in the band and a datapath of
  0.24 mm2, with one turned bank reading into the east channel.

Run ``ol-north_memory46`` took the last to global routing. Its datapath
reached 86% density and the north-east pocket 88%, and the router overflowed
by 138,376 tracks. No arrangement at this die leaves the datapath the
0.4 mm2 of cells it must hold, and none leaves the tracks that the wire
needs.

5 Smallest die of the arrangement
=================================

The plan's arrangement needs a die at least 2207 um wide for the north row
and the keep-out. It was taken to the finished layout at three heights, each
step chosen from the last run's global route, in which the datapath's west
edge against the instruction memory and the strip above it held most of the
congestion.

=====================  ===========  ============  ============  ===========  ===========
Run                    Die (um)     Datapath      Setup at GR   Routed       Extracted
=====================  ===========  ============  ============  ===========  ===========
``rt-h1471.6``         2207 x 1472  63.3%         -2.873 ns     stopped      not reached
``rt-h1500``           2250 x 1500  57.0%         -0.385 ns     0 markers    +0.073 ns
``rt-h1500_noremap``   2250 x 1500  57.0%         -1.168 ns     0 markers    +0.062 ns
``rt-h1520``           2280 x 1520  54.5%         +0.155 ns     0 markers    +0.211 ns
``rt-h1520_noremap``   2280 x 1520  54.5%         +0.191 ns     0 markers    +0.209 ns
=====================  ===========  ============  ============  ===========  ===========

At 2207 um the global route had no overflow, but it detoured the datapath's
nets so far that setup missed by 2.9 ns after repair, and the detailed
router still had 1,055 markers after three iterations, so the run was
stopped. At 2250 um the detailed router needed 8 minutes against 36 seconds
at 2280 um, setup missed by 0.37 ns on the routed wires, and repair on the
extracted wires closed it by 62 to 73 ps. At 2280 um the global route met
timing and the layout closed with +0.21 ns. The flow therefore builds the
2280 x 1520 um die (3,465,600 um2, 24% over the 2,790,000 um2 goal), the
smallest of those that routed and met timing with margin. The 2250 um die
met the flow's timing by 62 ps, and sign-off's timing checks on it (``--only
slack,electrical,clocks``) found one endpoint short by 0.103 ns at the slow
corner (``u_core.ex_is_vget`` to ``u_core.mem_result[2]``), so it does not
close::

    setup/func/ss_100C_1v60  -0.10307 ns, u_core.ex_is_vget$_DFFE_PP_/Q to
    u_core.mem_result[2]$_DFFE_PP_/D; 1 of 12079 endpoints miss

6 Not checked
=============

Heights between 1500 and 1520 um were not tried, and the 2250 um die had
only sign-off's timing checks, not a whole run. The arrangements of
section 4 were worked out by area for every split, but only one was placed.
The track figures of section 2 count no via blockage and no pin access, and
rest on one routed layout's wire length.
