.. ===========================================================================
.. floorplan-trials.rst : macro arrangements tried on the ten-lane netlist
.. ===========================================================================

=================================
Innsbruck-ME floorplan trials
=================================

1 Design and outline
====================

The trials place the ten-lane netlist (27,883 cells, 5,750 registers,
290,673 um2 of standard cells, 2,094,777 um2 of macros). At 46% starting
utilization and 3:2 the die is 2043.6 x 1362.4 um (46.39%, core margin
2.76 x 2.72 um). The keep-out then spans x 1843.6 to 2043.6 and y 1162.4 to
1362.4. Each arrangement is selected by ``fp(arrangement)`` in
``flow/settings.tcl`` (or ``ME_ARRANGEMENT`` for a trial), and every run
went through floorplan, power grid, scan insertion, global placement with
stitching, timing-driven placement, ``repair_design``, legalization and
global routing. Slack is taken at the slow corner (``ss_100C_1v60``) with
``constraints/func.sdc``, ideal clocks and placement parasitics. Global
routing leaves 0.45, 0.35 and 0.1 of met1, met2 and met3 to met4 to the
detailed router.

2 Arrangements ruled out by size
================================

The plan's arrangement needs a north row of four banks beside the keep-out.
The arithmetic below rules it and its nearest variants out at the 46%
outline. Widths count the 10 um read gaps and 15 um write gaps.

+-----------------------------------------+-------------------------------------------------+-----------+
| Arrangement                             | Needed                                          | Available |
+=========================================+=================================================+===========+
| North row of four, west of the keep-out | 4 x 479.78 + 10 + 15 + 10 = 1954.1 um           | 1840.8 um |
+-----------------------------------------+-------------------------------------------------+-----------+
| Bank 7 turned at the end of that row    | 3 x 479.78 + 10 + 15 + 15 + 397.5 = 1877 um     | 1840.8 um |
+-----------------------------------------+-------------------------------------------------+-----------+
| Plan's fallback (bank 7 lowered, data   | bank 7 at y 734.9 to 1132.4, data memory at     | overlap   |
| memory at the band's east end)          | y 474.4 to 890.9, both at x above 1536          |           |
+-----------------------------------------+-------------------------------------------------+-----------+
| North row turned in pairs (R270, R90)   | band of 424.1 um for 416.54 um memories, 7.6 um | none      |
|                                         | for both strips over the south row's read pins  |           |
+-----------------------------------------+-------------------------------------------------+-----------+
| Both rows turned                        | band of 341 um for 416.54 um memories           | none      |
+-----------------------------------------+-------------------------------------------------+-----------+
| North row below the keep-out            | band of 306 um for 416.54 um memories           | none      |
+-----------------------------------------+-------------------------------------------------+-----------+

A lowered bank 7 with the data memory moved west only as far as the bank
needs is legal, but the datapath between the two memories is then 109 um
wide. It was not run.

3 Arrangements run at the 46% outline
=====================================

Three legal arrangements were placed. In each, every macro lies on the site
grid with its top edge on the 6.9 um grid, the keep-out is clear, and every
read port faces logic.

``lowered_west``
  Banks 1, 3 and 5 in the north row. Bank 7 (R180) is lowered below the
  keep-out, with its write port in a 30 um channel along the keep-out's
  south edge and a 25 um channel to the east edge. The data memory stands
  beside the instruction memory at the band's west end, 30 um apart. The
  datapath takes the band's east end and the pocket under bank 7.

``dmem_north``
  The data memory (MX) heads the north row, followed by banks 1 and 3.
  Banks 5 (R270) and 7 (R90) stand turned in the band with their read ports
  facing the datapath between them. The instruction memory stays at the
  band's west end.

``imem_north``
  As ``dmem_north`` with the two memories swapped.

Turned banks have their met4 supply rails lying along the met5 straps, so
their grid joins the ring's upright met3 sides to met5 by stacked vias.
``check_power_grid`` found both nets connected, but DRC of those vias was
not checked.

The figures of the three runs and of the plan's arrangement on a wider die
(section 4) are given in the table below. Overflow is the global router's
total congestion, and the share of the die above capacity is the one it
reports.

============  =============  ======  ======  ========  ========  =========  ============  ========
Arrangement   Die (um)       Start   WNS     TNS       Overflow  Die above  Wire length   Datapath
                             util.   (ns)    (ns)                100%       (m)           density
============  =============  ======  ======  ========  ========  =========  ============  ========
lowered_west  2043.6x1362.4  46.4%   -0.81   -37.03    163,641   61.0%      4.29          93.0%
dmem_north    2043.6x1362.4  46.4%   -12.10  -452.25   124,921   54.4%      4.08          96.8%
imem_north    2043.6x1362.4  46.4%   -1.66   -88.13    96,975    49.0%      3.70          96.2%
plan          2207.4x1471.6  26.6%   -0.29   -0.70     34,246    10.0%      3.64          53.5%
============  =============  ======  ======  ========  ========  =========  ============  ========

None of the three routes. The cause is the same in each. Scan and repair
bring the cells to about 395,000 um2, while the channel blockages and the
macros leave the placer less room than the starting figure suggests. The
placer raised its target density from 0.60 to 0.81 (GPL-0302), and the
datapath and the pockets beside it were packed to 93 to 97%. Three to four
metres of wire then meet a band whose met1 to met3 end at the macros, and
globally about half the die is over capacity, not one hot spot.

The worst paths show the same crowding. In ``lowered_west`` the aligner
output reaches lane 5 0.81 ns late (``u_align.aligned[120]`` to
``g_lane[5].u_lane.pair_sum_q[5][7]``). In ``dmem_north`` the lanes were
split across the band, and one adder chain of lane 5 drives long wires from
``o21ai_0`` cells of 4 to 5 ns each (``u_vrf.rdata0[8]`` to
``g_lane[5].u_lane.pair_sum_q[0][7]``, -12.10 ns). In ``imem_north`` lane 0's
accumulator reaches the tracker 1.66 ns late.

4 Plan's arrangement on the smallest die that holds it
======================================================

The north row of four with its 25 um west channel, a 25 um channel to the
keep-out and the keep-out itself need 2207.4 um, so the 3:2 die is
2207.4 x 1471.6 um and the starting utilization is 26.57%. This is the flow
default (``fp(arrangement) plan``, ``fp(outline,plan) fit``) and the outline
stands as a miss against the 46% target.

This arrangement is the best of the four but still does not route at
global routing. The overflow sits in the east half of the band (x 1400 to
2000 um, y 400 to 1000 um), at the read edges of banks 4 to 7 and beside the
data memory, where the VRF, the core and the data memory's capture flops
meet. The picture ``runs/innsbruck_me_place.png`` (drawn from
``build/fp/plan/place/5_place.def``) shows the core pulled away from the
instruction memory into the band's east end and the pocket east of the
south row, beside the data memory and the register port pins. The band's
west end around the instruction memory stays nearly empty (14%).

On this run the placement is legal (``check_placement``), the keep-out holds
no cell or strap (no signal wire is routed yet), and the scan chains are stitched as planned:
eight chains on ``clk`` of 709 or 710 flops and chain 8 on ``rclk`` with 77
flops, none ending on a synchronizer's first stage, every ``scan_out``
reconnected. ``flow/check_floorplan.tcl`` fails on one item only, the
starting utilization (26.57% against 46%). ``signoff run --early`` on the
placed DEF passed lock, sdc, constrained, exceptions and the tap rule.

5 Open items
============

The following were not done or not checked:

* No arrangement routes at global routing. Moving the instruction memory
  east or the core west, and a lower placement density in the band's east
  half, are the next trials on the plan's die.
* The 46% outline is a miss on every arrangement that was tried.
* Slack is from placement with ideal clocks and no timing repair.
* DRC of the stacked supply vias on turned banks was not run.
