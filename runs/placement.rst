.. ===========================================================================
.. placement.rst : die from band density, placed timing and congestion
.. ===========================================================================

===============================
Innsbruck-ME placement closure
===============================

1 Design and outline
====================

The plan's arrangement is placed from the ten-lane netlist (27,883 cells,
290,673 um2 of standard cells). The die is now the largest 3:2 die of three
that ``flow/floorplan.tcl`` works out and prints. These are the die at 46%
starting utilization, the smallest die that holds the north row of four
banks and the keep-out, and the die whose datapath (the band between the
end memories) holds the expected placed cells and taps at the band density
of 60% (``fp(band_density)``).

The expected placed area is the synthesized cell area times 1.30
(``fp(placed_growth)``). That factor is the growth from scan, buffering and
sizing in the earlier runs on the plan's die, 379,257 um2 (``fp-plan``) and
377,374 um2 (``gr-final``) from 290,673 um2. The runs below placed 364,000
to 385,000 um2 (1.25 to 1.32), so the factor holds. Taps add 1.64% of the
row area. The three candidates are given in the following table.

================  ===================  ============================================
Rule              Die (um)             Basis
================  ===================  ============================================
46% utilization   2043.60 x 1362.40    290,673 um2 over the free core
North row fit     2207.40 x 1471.60    four banks, channels and the keep-out
Band density      2343.45 x 1562.30    377,874 um2 placed needs 647,520 um2 of
                                       datapath, 647,705 um2 given
================  ===================  ============================================

The band density rule binds. The starting utilization falls from 26.57% to
19.33%, which stays a listed miss against 46%.

2 Cause
=======

On the 2207.4 um die the datapath was 69.6% full before timing repair and
up to 85% in 50 um tiles. The worst setup paths were lane adder chains
(``u_align.aligned[17]`` to ``g_lane[1].u_lane.pair_sum_q[0][7]``, -1.33 ns),
built of ``fa_1`` cells of about 1 ns each, and no setup repair ran after
legalization. The recovery path from ``u_core_reset.stage2`` to
``u_regs.blocks[*]`` and the register-port path from
``u_regport.cap_addr[5]`` to ``u_regs.param0[*]`` met with 4.47 and 4.35 ns
in hand. They head the report only because their path groups come first.
The core reset net and ``scan_en`` were already buffered, and no signal
net other than the clocks has more than 40 loads.

The congestion figure of the old report was too low. When a die is
overfull the global router routes met3 and met4 off their tracks, and the
report took that extra capacity. Kept on the tracks, the committed flow's
placement overflows by 11,378 tracks, not 4,984, with 11.1% of the die
above capacity. The tightest area was the 27.6 um channel west of the
instruction memory.

On the larger die the remaining overflow sat in the vector register file
(``u_vrf``, 77,600 um2), whose tiles beside the data memory were packed to
about 70%, and at the mouth of the strip above the data memory.

3 Fixes
=======

The following changes are the flow defaults in ``flow/settings.tcl``:

* The die is taken from the band density rule (section 1).
* A setup repair stage (``flow/repair_place.tcl``) reads the legal
  placement (``4_detail_place``), repairs setup at the slow corner with no
  margin and at most five passes, legalizes again and writes ``5_place``.
* Every cell of the vector register file gets one site of padding on each
  side (``place(padding)``).
* The placement report routes on tracks only, so its overflow is the one
  the detailed router will meet.

The report also takes another saved stage through ``ME_STAGE``, and its
congestion files carry the stage's name.

4 Results
=========

All figures below are from the slow corner (``ss_100C_1v60``) with
``constraints/func.sdc``, ideal clocks and placement parasitics. Overflow
is the global router's total on met1 to met4 on tracks. The before and
after figures of the default flow are compared in the next table.

========================  ===========  ===========  ===========
Figure                    Before       Band die     Final
                          (pl-base)    (pl-band60)  (pl-final)
========================  ===========  ===========  ===========
Die (um)                  2207.4 x     2343.45 x    2343.45 x
                          1471.6       1562.3       1562.3
Setup WNS before repair   -1.33 ns     -0.16 ns     -0.19 ns
Setup WNS                 -1.33 ns     +0.34 ns     +0.29 ns
Setup TNS                 -67.45 ns    0.00 ns      0.00 ns
Hold WNS                  +0.38 ns     +0.40 ns     +0.43 ns
Placed cell area          376,256 um2  368,977 um2  367,189 um2
Datapath density          69.6%        54.6%        53.5%
Overflow on tracks        11,378       1,614        417
Die above capacity        11.1%        0.9%         0.1%
========================  ===========  ===========  ===========

The final run's region densities, as the report prints them::

  Region       free um2    cells um2   taps um2  density
  south            66344         1658       1185     4.3%
  north            55572         1221        981     4.0%
  band_west       217571        15763       3481     8.8%
  datapath        647705       335604      10777    53.5%
  band_east       217246        12943       3588     7.6%

The final overflow by layer is given in the next table.

======  ==========  ==========  =========
Layer   Capacity    Demand      Overflow
======  ==========  ==========  =========
met1    236,409     108,653     185
met2    249,821     119,023     127
met3    244,268     106,172     101
met4    157,385     43,454      4
======  ==========  ==========  =========

Every overflowing gcell edge still has free tracks within the detailed
router's reserve. The worst setup path of the final run is inside lane 4
(``pair_sum_q[7][1]`` to ``row_sum_q[10]``, +0.29 ns). Setup repair removed
2,819 buffers, added 1,980 and resized 1,252 cells.

The trials that were not kept are listed in ``runs/runs.csv``. A lower
placement density (0.55 and 0.50) gave 1,911 and 3,862 tracks, padding the
core too gave 3,080, and 20 um soft blockages in front of the memories'
inner sides gave 1,413. Moving the fill pins into the strip under the
instruction memory cut the overflow from 1,614 to 1,109 alone, but with the
padding it gave 1,151, so the pins stay where they were. With seed 11 in
place of 7 the final settings gave 934 tracks, so the overflow varies by
about 500 tracks between draws.

5 Checks
========

``flow/check_floorplan.tcl`` on ``build/pl/final/place/5_place.def``
passed. It found the keep-out clear, 179 ports on their edges, ten macros
in place and nine scan chains complete (eight of 709 or 710 flops on
``clk``, one of 77 on ``rclk``). It printed the utilization as open::

  OPEN: starting utilization 19.33% is not within 2 points of 46% (signoff/pending: floorplan_utilization)

The early sign-off run on the placed DEF stopped before any check, because
the checkout holds two lists of open items (``tb/pending`` and
``signoff/pending``). It was not run again after that.

6 Open items
============

The following were not reached or not checked:

* The global route overflow is 417 tracks, not zero, and a second seed gave
  934. The bank read buses that run along the band's north and south edges
  to the aligner and the strip mouths beside the data memory carry what is
  left.
* The early sign-off checks did not run (section 5).
* Hold was only read (+0.43 ns with ideal clocks). No hold repair ran, and
  the shift mode was not timed.
* Setup repair may rebuild logic (230 cones in ``pl-band60``, none in the
  final run, which swapped pins on two cells). The equivalence of the
  repaired netlist was not proven again.
* Slew and capacitance after the repair stage were not reported.
* The 46% outline remains a miss.
