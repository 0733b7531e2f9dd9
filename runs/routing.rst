.. ===========================================================================
.. routing.rst : clock tree, routing and finishing runs
.. ===========================================================================

=================================
Innsbruck-ME clock tree and route
=================================

1 Stages
========

The stages after placement are ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/finish.tcl``, with their settings in ``flow/route_settings.tcl``.
Every stage times both modes (``constraints/func.sdc`` and
``constraints/shift.sdc``) at ``ss_100C_1v60`` and ``ff_n40C_1v95`` in one
session, as four scenes. The SRAMs use their typical view in both.

The clock stage first gives every switching port a buffer and repairs the
scan_en and test_mode nets. It then builds one tree for clk and one for
rclk. The flops, the 64 VRF clock gates (``sdlclkp_1``) and the 20 SRAM
clock pins are sinks of the same tree, so the SRAMs are clocked with the
registers and not on a tree of their own. The constraints are then read
again with ``::clock_tree_built`` set, so that the port delays count from
the registers' mean arrival, and setup and hold are repaired before
legalization.

The route stage gives each SRAM input pin an antenna gate area of 0.06 um2
from a run-time copy of its LEF (``build/innsbruck_me/views/*.lef``), routes
globally, repairs timing on the global routes and then antennas. After
detailed routing, up to three rounds of repair run on extracted wires. The
finish stage places fill (``fill_1`` to ``fill_8``, no decap), writes
``final.odb``, ``final.def`` and ``final.v``, extracts both corners with the
kit's RC rules (max for the slow corner, min for the fast one) and reports.
``flow/gds.py`` merges the DEF with the cell and SRAM GDS in KLayout and
copies the block's pin shapes from datatype 16 to datatype 20.

``flow/skew_report.tcl`` prints, for each scene and clock, the insertion
delay (least, mean and largest arrival over the clock's flops) and the
distance of the worst port register from the mean. It exits with 1 when a
register is over 2% of the period, or a macro clock pin over 3%. The mean
is taken over flops alone, midway between early and late arrival. With
both limits set to 1% (``make skew-report SKEW_LIMIT_PCT=1.0``) it failed
on the final layout as it should.

::

   func_slow   clk      12.00    4.845    4.973    5.226    244    157.3    1.31    1.00  u_vrf.g_entry[15].g_quarter[0].word[31]$_DFF_P_/CLK  FAIL
   Port register skew: 1 clock and scene pairs over the limit

2 Runs
======

Six runs were made, each on the placement that was current at the time. The
figures below are from the flow's own extraction after fill, at
``ss_100C_1v60`` for setup and ``ff_n40C_1v95`` for hold, in the worse of
the two modes. Every run routed with no router marker and no antenna
violation.

==================  ========  ========  ============  =======================
Run                 WNS (ns)  Hold      Port skew     Sign-off (timing and
                              (ns)      (% of 12 ns)  layout groups)
==================  ========  ========  ============  =======================
rt-wire_values      -0.31     0.04      n/a           not run
rt-calibre_rules    +0.06     0.08      1.70          not run
rt-make_1           +0.28     0.08      1.44          electrical failed
rt-make_2           +0.57     0.12      1.18          electrical failed
rt-make_3           +0.40     0.13      1.94          electrical failed
rt-make_4           +0.40     0.09      1.31          passed
==================  ========  ========  ============  =======================

``rt-wire_values`` and ``rt-calibre_rules`` ran on the placement without
setup repair. The ``rt-make`` runs took the placement with setup repair
(``5_place.odb`` of 18:06, checksum ``53ec91a6``) through ``make gds``.
A last ``make gds`` after comment changes gave the same slack, skew and
``final.def`` as ``rt-make_4``.
The sign-off figures of ``rt-make_4`` are given below.

The check groups run were slack, clocks, electrical, placement, routing,
antenna and parasitics. Antenna was judged with the run-time SRAM LEFs.

==============================  ===========
Figure                          Value
==============================  ===========
Setup slack, func, ss_100C      +0.564 ns
Hold slack, func, ff_n40C       +0.089 ns
Setup slack, shift, ss_100C     +4.140 ns
Hold slack, shift, ff_n40C      +0.089 ns
Clock latency (mean, ss)        5.07 ns
Port register skew (clk, ss)    229 ps
Clock slew (typical)            105 ps
Router markers                  0
Std-cell area                   416,967 um2
Utilization                     69.7%
Wire length                     2.74 m
==============================  ===========

3 Estimates against extraction
==============================

In the first run the estimates used the platform's wire values. The global
route then read -1.99 ns at the slow corner, and -1.44 ns after repair,
but extraction of the routed design with the kit's max rules gave -0.31 ns.
The repair had buffered paths for a miss that was not there, and left the
true worst path alone. That path ran from ``u_vrf.rdata0`` into a lane
adder, with the capture clock 0.62 ns earlier than the launch clock.

Setting the kit's max rules as extraction rules for every estimate and
adding repair on extracted wires after detailed routing closed the same
placement at +0.06 ns. The repair log of that run shows the gap.

::

   [INFO RCX-0910] Routed: setup slack -0.973, total -9.073, hold slack 0.081, pins at or over limits 16.
   [INFO RCX-0911] Round 1 kept: setup slack 0.053, total 0.000, hold slack 0.081, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 0.060, total 0.000, hold slack 0.081, pins at or over limits 0.

4 Sign-off electrical
=====================

Sign-off passed ``rt-make_1`` on timing and failed it on two electrical
items.

::

   fail slew/func/ss_100C_1v60: 15 pins over; worst u_vrf.g_entry[14].g_quarter[1].word[25]$_DFF_P_/SCE 0.8777 ns (at most 0.75)
   fail port_buffers: 33 ports meet logic with no buffer or pad between: fill_data[27], fill_valid, reg_addr[2], ...

The clock stage now runs ``buffer_ports`` and keeps those buffers through
later repairs (``hook_keep_port_buffers``), which cleared the port item from
``rt-make_2`` on (65 input and 76 output buffers). The slew item stayed
through a repair that also took nets under case analysis and a 15% slew
margin. Its 15 pins hang on one net, driven by an ``inv_2`` over about
130 um. scan_en and test_mode are held by case analysis in both modes, and
the timer then gives the whole tree no slew at all: the worst slew on that
net read 0 ns under case analysis and 0.845 ns with it lifted.

``repair_held_nets`` therefore lifts the case analysis on the two mode
pins while ``repair_design`` runs, and reads the constraints again after
it. It is called before the tree and on the global routes. The repair on
extracted wires still sees no slew on these nets.

5 Open items
============

* The flow reads the port register skew lower than sign-off does. On
  ``rt-make_3`` it read 232 ps where sign-off read 320 ps, which is over 2%
  of the clk period. Sign-off holds this design to 500 ps because it has
  macros, so the check passed, but the script's 2% limit does not foretell
  sign-off's reading. The tree is built with a 150 ps skew limit that the
  builder reports it cannot keep.
* The timed global route lays some upper-layer wires off the tracks,
  about 38% of the wire in the end. The router's checker and
  sign-off's routing check find nothing. An untimed global route kept to
  the tracks on the tree database had no overflow either (1,403
  tracks over the adjusted capacity, all on free tracks). The kit's DRC and
  LVS decks were not run on ``final.gds``.
* ``flow/check_floorplan.tcl`` traces scan chains through buffers and
  inverters by name and misses ``bufinv``, which repair puts in. It then
  reports chains 6 and 7 broken on ``final.def``. Traced with ``bufinv``
  counted as an inverter, all nine chains reach their outputs and hold the
  5,750 flops. The keep-out part of that check passed.
* The SRAM LEF copies must be named by ``lef`` under each ``[[macro]]`` of
  the sign-off configuration. Without them sign-off notes the SRAM inputs
  as not checked for antennas.
* Hold at the fast corner is repaired on extracted wires with the slow
  rules, and the fast corner's own extraction then reads +0.09 ns. No
  margin beyond that was tried.
* The repair on extracted wires sees no slew on the scan_en and test_mode
  nets. A late change there is checked only by sign-off.
