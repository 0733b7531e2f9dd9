.. ===========================================================================
.. clock-structure.rst : designed clk structure, trials before release 1.5
.. ===========================================================================

=====================================
Innsbruck-ME clock structure trials
=====================================

1 State
=======

Release 1.5 replaces the tree builder's stock ``clk`` tree with the
structure of specification section 12. The trials below led to the release
attempts ``rel-10`` (commit ``bc6bc63``), whose change order failed
``make eco-check`` (CK-12 of the design review), and ``rel-11`` (commit
``0558436``), the release run; both are recorded in
``runs/release-1.5.rst``. The first attempt, ``rel-9`` at commit
``0ebebcd``, failed sign-off on the base and was stopped (section 3), and
the fix was tried on the base alone (``ck-15`` to ``ck-17``). Every run is
a row of ``runs/runs.csv``.

2 Trial ck-17 (commit efffb62, base)
====================================

``signoff run --only slack,electrical,clocks,parasitics,rtl,power`` on the
routed base::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=99.942 period_ns=12 setup_slack_ns=0.22342 hold_slack_ns=0.085285

The other checks of the command were not run. ``make clock-report``::

    kind                    cells
    trunk                       7
    tap                        22
    distribution                2
    matched                    47
    trim                      108
    spare                      57
    leaf                      739
    gate                      164
    buffers and inverters     982
    levels                     10
    186704.3 um on 1147 nets, 0 of them without routed wire
    corner sinks       count      min     mean      max
    ss     registers    5750    1.965    3.049    3.607
    ss     macro pins     20    2.919    2.984    3.100
    ss     gate pins     164    1.605    1.970    2.738
    ff     registers    5750    0.700    1.092    1.295
    ff     macro pins     20    1.041    1.064    1.099
    ff     gate pins     164    0.601    0.747    0.983

``make skew-check``: 125.4 ps (1.04%) at ss and 43.5 ps (0.36%) at ff.
``make check-floorplan`` on the finished layout passed, with 29 trunk cells
and 394 wire shapes of 8 trunk nets checked. The global route's overflow
after repair was 1,910 tracks on 1,704 gcell edges. The clock network's
share of the power was not measured (``make power-report`` not run).

Against the targets of the release: mean insertion at ss (at most 3.5 ns)
and buffers (at most 1,000) are met on the base with 18 buffers to spare,
57 of them spare flops' own buffers; skew, setup, hold and overflow are
met on the base; clock power, the reset assertion check and every
revision but the base are not measured.

3 Failures on the way
=====================

* ``rel-9`` (commit ``0ebebcd``): the trunk's nets took their cells'
  names, which the netlist reader of sign-off refused, so rtl, structure,
  crossings, equivalence, power and gate-level simulation failed and the
  parasitics check found no parasitics on those nets. Sign-off's clock
  check found 137 register clock pins over its 150 ps slew limit at tt,
  with up to 13 spare flops on one full free leaf. Nets now take the
  cell's name with ``_out``.
* ``ck-15``: spare flops on tap nets with long wires left 11 pins over
  the limit (worst 181.5 ps).
* ``ck-16``: spare flops on leaves alone, the least loaded where none had
  room, left 225 pins over it (worst 465 ps).
* ``ck-17``: a spare with no leaf of room takes a ``clkbuf_8`` of its own;
  the check passed. Such buffers also hang below macro taps where those
  are nearest (nine spare flops), which loads the macro taps' nets
  slightly; this was not changed before the session ended.

4 Overflow of release 1.4
=========================

Release 1.3 (``rel-5``) ended global routing with 829 tracks of overflow
after repair and release 1.4 (``rel-8``) with 2,371. Release 1.3 was
rebuilt from its commit (``8dc6258``) and gave 829 tracks again. A fresh
global route of each repaired placement gave 2,452 tracks for release 1.3
and 2,432 for release 1.4, and their first routes before repair 888 and
2,508. The rise is therefore the path that the incremental route after
repair takes, which is sensitive to the first route, and not a change of
the netlist's demand. In release 1.4 about 82% of the overflow (1,996 of
2,432 units in the fresh route) lies in the datapath block, mostly on
horizontal edges, with hot spots by the west memory's north-east corner
(x 600 to 800 um, y 800 to 1100 um) and in the south middle (x 1000 to
1400 um, y 400 to 600 um). These rebuilds and routes were made in a
scratch clone and are not rows of ``runs/runs.csv``; the congestion map was
read, not committed.
