.. ===========================================================================
.. congestion.rst : global route congestion on the plan's arrangement
.. ===========================================================================

==================================
Innsbruck-ME placement congestion
==================================

1 Cause
=======

The plan's arrangement (``fp-plan``) placed at -0.29 ns but its global route
overflowed by 34,246 tracks, 10% of the die above capacity and up to 544% at
(1490, 911) um. The overflow sat at the mouths of the strips above and below
the data memory. The band is 617 um tall and the end memories are 417 um, so
each end of the band leaves two strips about 100 um tall. Those strips hold
the read pins of the data memory and of banks 6 and 7.

The register pins in the pocket east of the south row drew ``u_regs`` there,
and with it the core (centroid at (1742, 469) um, 65% of its area east of the
data memory). The VRF filled the strip above the data memory. The core and
the VRF share about 2,100 nets, and every one of them ran along a 100 um
strip or crossed its mouth. Meanwhile the strips around the instruction
memory stayed at 14% density.

2 Fixes
=======

The final run (``gr-final``, ``build/gr/final``) takes the following fixes,
each kept in ``flow/settings.tcl``:

* The result and register ports moved to the west edge beside the fill
  port. The core, register block and result FIFO then sit between the
  instruction memory and the datapath.
* During global placement the strips beside the end memories carry partial
  blockages (``fp(strip_density)``, 35% in the west and 10% in the east), and
  the two pockets east of the macro rows are capped at 1%. The blockages are
  removed before ``repair_design`` and legalization, because taps under a
  partial blockage fail the placement check.
* met5 carries signals between its straps (``place(signal_layers)``), with
  the same 0.1 reserve as met3 and met4.

The pin move alone (``gr-pins_west``) only swapped the core for the lanes in
the east strips. The caps alone with the pins left east
(``gr-caps_pins_east``) left 14,959 tracks of overflow. Together they cut
the overflow below 7,000, and met5 took most of the rest.

3 Results
=========

The runs judged at global route are listed below. Slack is at the slow
corner with ``constraints/func.sdc``, ideal clocks and placement parasitics.
Overflow is the router's final total, and the last column is the share of
the die above what detailed routing can fill, as the router reports it.

=====================  =======  ========  =======  ========  ==========  ========
Run                    WNS      TNS       Hold     Overflow  Cell area   Die above
                       (ns)     (ns)      (ns)     (tracks)  (um2)       100%
=====================  =======  ========  =======  ========  ==========  ========
fp-plan (before)       -0.29    -0.70     0.27     34,246    379,257     10.0%
gr-pins_west           -0.58    -5.56     0.28     44,399    386,187     14.3%
gr-caps_pins_east      -0.49    -2.24     0.35     14,959    384,197     5.2%
gr-caps_w30_e20        -0.60    -5.08     0.33     6,262     382,036     2.1%
gr-caps_w20_e5         -0.31    -2.50     0.32     1,203     376,049     1.4%
gr-final (after)       -0.33    -1.13     0.29     655       377,374     0.5%
=====================  =======  ========  =======  ========  ==========  ========

The final overflow by layer is given in the next table.

======  ==========  ==========  =========
Layer   Capacity    Demand      Overflow
======  ==========  ==========  =========
met1    168,851     92,531      263
met2    181,068     90,154      218
met3    191,140     106,694     131
met4    174,495     54,434      28
met5    66,954      8,784       15
======  ==========  ==========  =========

Wire length fell from 3.64 m to 3.29 m. The region densities of the final
run are 24.0% around the instruction memory, 69.8% in the datapath and 8.6%
around the data memory, against 14.3%, 53.5% and 46.6% before. The router
reports 604 gcell edges over the adjusted capacity by 655 tracks, all with
free tracks, and the tightest area at (510.6, 386.4) to (538.2, 414.0) um at
110% of what detailed routing can fill, with 0.5% of the die above 100%.
The router's own lines are kept in ``tools/log_excerpts.rst``.

The placement is legal (``check_placement``), ``flow/check_floorplan.tcl``
fails only on the starting utilization (26.57% against 46%), and
``signoff run --early`` on ``build/gr/final/place/5_place.def`` passed lock,
sdc, constrained, exceptions and placement. The picture
``runs/innsbruck_me_place.png`` is drawn from that DEF by ``make -f
tools/place.mk picture``.

4 Rejected changes
==================

A region holding the core and the VRF in the datapath pushed all other
logic into the strips (118,078 tracks, -4.12 ns). Timing-driven placement
without its buffers let ``repair_design`` add 4,943 buffers and lost 1.1 ns.
``-routability_driven`` changed nothing. Pins packed into the two west
strips at one track, one site of padding on the lane cells, and other strip
caps between 15% and 20% all ended with more overflow than the final run.
More rip-up rounds (150 instead of 50) did not lower the final figure.

5 Open items
============

The following were not reached or not checked:

* The overflow is 655 tracks, not zero. It lies within the detailed
  router's reserve (every edge has free tracks), spread over the datapath at
  70% density and the mouth of the strip under the instruction memory.
  Runs with nearly the same caps ended between 655 and 3,424, so the figure
  varies by a few thousand tracks from small changes.
* The router's figures use its fallback that routes met3 to met5 off their
  tracks. Before that fallback the final placement stood at 10,349 tracks.
  Whether the detailed router matches the off-track result was not checked,
  and no detailed route was run.
* The die was not enlarged. With the caps the placer has about 501,000 um2
  for 327,000 um2 of cells before timing buffers (minimum density 0.65), so
  the datapath is the limit. A lower demand needs fewer timing buffers
  (about 47,000 um2) or a change of the band's height.
* Slack is from placement with ideal clocks and no timing repair. Hold and
  the shift mode were not looked at beyond the figures above.
* The 46% outline remains a miss.

Layer plan restored
===================

The runs above let met5 carry signals between its straps, against the
specification's layer plan. From run ``pl-base`` (commit ``cfad662``) on,
the flow keeps signals on met1 to met4 (``place(signal_layers)`` is
``met1-met4``) and met5 carries only the power straps. The routed base of
sign-off run ``so-2`` shows it: its route log gives 0 um of wire on met5
(``Total wire length on LAYER met5 = 0 um``), and sign-off's ``routing``
check with ``top_layer = "met4"`` passed.
