.. ===========================================================================
.. integration.rst : notes for placing the block in a chip
.. ===========================================================================

================================
Innsbruck-ME integration notes
================================

1 Design
========

Innsbruck-ME is delivered as a hard block of one flat level in sky130hd. It
holds ten SRAM macros and, at 83.3 MHz, 32,500 further cells (988 of
them spare cells, antenna diodes included, taps, fill and decap aside) on a
die of 2280.00 x 1520.00 um. Signals are routed on met1 to met4, and
met5 carries only the supply straps. The block runs on two asynchronous
clocks, ``clk`` for the core and ``rclk`` for the register port.

The block comes in two speed grades on the same die, macros, pins, power
grid, spare cells and clock structure, so that either fits one slot:
83.3 MHz (``clk`` at 12.0 ns) and 100 MHz (10.0 ns, the levels
``innsbruck_me-100`` and ``innsbruck_me-100-eco``, specification section
13). The clock, power and view figures of sections 3, 6 and 9 come from
the layouts whose netlist holds the core's stall behind a held S1 read and
the EBREAK's wait: run rel-30 (commit ``bff93ca``) at 83.3 MHz, whose
layouts run rel-31 repeated byte for byte, and run rel-31 (commits
``43f81d2`` and ``3f6aea9``) at 100 MHz. Other figures come from the
83.3 MHz base of release run rel-14 (commit ``9cdf230``) where a section
names no run; the pins, grid and keep-out are the same on every layout,
and the views of rel-30 and rel-31 give the tables of sections 2 and 6
unchanged. The views' netlist of the 100 MHz base of rel-31 holds 38,788
cells besides the macros, counted alike. The ports and registers are described in
"Innsbruck-ME interfaces", and the clocks, resets and modes in section 2 of
"Innsbruck-ME motion-estimation engine" (the specification).

2 Pins
======

Signal pins lie on met3 on the west and east edges and on met2 on the south
edge. The north edge holds supply straps only. The table below gives each
port by edge, with the position of its pin centres along the edge, measured
from the south-west corner of the die.

==========  ====  =========  =====  =====  ================
Port        Bits  Direction  Edge   Layer  Position (um)
==========  ====  =========  =====  =====  ================
test_mode   1     input      west   met3   434.2
scan_in     8     input      west   met3   435.5 to 1085.6
rst_n       1     input      west   met3   475.0
fill_data   32    input      west   met3   504.9 to 552.5
fill_addr   12    input      west   met3   523.9 to 566.1
fill_ready  1     output     west   met3   534.8
fill_valid  1     input      west   met3   537.5
clk         1     input      west   met3   608.3
scan_out    8     output     west   met3   725.2 to 789.1
scan_en     1     input      west   met3   800.0
reg_addr    8     input      south  met2   1987.9 to 2026.5
reg_wdata   32    input      south  met2   1989.7 to 2056.0
reg_rdata   32    output     south  met2   2013.7 to 2054.1
reg_ack     1     output     south  met2   2015.5
reg_req     1     input      south  met2   2023.8
rclk        1     input      south  met2   2034.8
reg_write   1     input      south  met2   2056.9
rrst_n      1     input      south  met2   2057.8
scan_out    1     output     south  met2   2058.7
scan_in     1     input      south  met2   2270.3
res_valid   1     output     east   met3   378.4
res_ready   1     input      east   met3   379.8
res_data    32    output     east   met3   381.1 to 423.3
==========  ====  =========  =====  =====  ================

The bits on the south edge are ``scan_in[8]`` and ``scan_out[8]``, the ends
of the chain on ``rclk``. The 100 MHz grade has every signal pin on the
same layer and rectangle as the 83.3 MHz base: its floorplan places them
from a table of the 83.3 MHz base's pins, and ``make pin-check`` compares
each finished base with that table.

3 Clocks
========

The periods and uncertainties of both clocks in both modes are given in
section 2.1 of the specification. The table below gives the insertion delay
from each clock pin to its sinks, with an ideal edge at the pin and without
derates, on the extracted wires of each corner (maximum RC at
``ss_100C_1v60``, minimum RC at ``ff_n40C_1v95``). The mean is taken over
the midpoints of early and late arrival at each sink. The figures are those
of the 83.3 MHz base of run ``rel-30``; release 1.6's base read a mean of
3.032 ns at ss and 1.085 ns at ff.

=====  ============  ===============  =====  ========  =========  ========
Clock  Corner        Sinks            Count  Min (ns)  Mean (ns)  Max (ns)
=====  ============  ===============  =====  ========  =========  ========
clk    ss_100C_1v60  flip-flops       5750   1.979     3.000      3.791
clk    ss_100C_1v60  SRAM clock pins  20     2.828     2.939      3.049
rclk   ss_100C_1v60  flip-flops       81     0.633     0.639      0.643
clk    ff_n40C_1v95  flip-flops       5750   0.715     1.076      1.354
clk    ff_n40C_1v95  SRAM clock pins  20     1.004     1.051      1.111
rclk   ff_n40C_1v95  flip-flops       81     0.249     0.251      0.254
=====  ============  ===============  =====  ========  =========  ========

The 100 MHz base (``innsbruck_me-100`` of rel-31) has the same structure
with its own leaves:

=====  ============  ===============  =====  ========  =========  ========
Clock  Corner        Sinks            Count  Min (ns)  Mean (ns)  Max (ns)
=====  ============  ===============  =====  ========  =========  ========
clk    ss_100C_1v60  flip-flops       5750   2.259     3.278      3.968
clk    ss_100C_1v60  SRAM clock pins  20     3.108     3.252      3.423
rclk   ss_100C_1v60  flip-flops       81     0.663     0.670      0.677
clk    ff_n40C_1v95  flip-flops       5750   0.820     1.167      1.394
clk    ff_n40C_1v95  SRAM clock pins  20     1.098     1.163      1.236
rclk   ff_n40C_1v95  flip-flops       81     0.260     0.263      0.267
=====  ============  ===============  =====  ========  =========  ========

A chip that takes either grade into one slot balances its tree to the
grade it mounts: the mean register insertion of the 100 MHz base of rel-31
lies 0.28 ns later at ss and 0.09 ns later at ff than that of the
83.3 MHz base of rel-30.

The ten SRAMs are clocked through 20 clock gates inside the block, one per
port, and about 4,900 flops through 144 more. The chip sees none of these
gated clocks at a pin: the timing models carry their delays in the arcs of
the ports, and ``clk`` and ``rclk`` are the only clocks that the chip
defines. The SRAM clock pins of the table stand behind their gates. The
gates of the fill entries and of the result FIFO latch their enables from
``fill_valid`` and ``res_ready`` about 1.2 and 0.9 ns before the register
mean at the slow corner, and the models' setup arcs of those inputs include
that.

The block's input and output delays count from the mean clock arrival at its
registers. A chip register that talks to the block therefore meets the
budgets below only when its clock arrives with that mean insertion delay.
The chip's clock tree must be balanced to it, or the difference must be
taken from the budget. Read from the ``clk`` pin instead, a fill input at
its 0 ns minimum would reach registers clocked as late after the pin as
the table's ``ff_n40C_1v95`` rows give, and hold would fail. Every budget has a minimum of
0 ns, and the reset inputs are bounded to one core period without a hold
check: 12.0 ns at 83.3 MHz and 10.0 ns at 100 MHz. The budgets are the
same in nanoseconds at both speed grades, so the time left inside the
block shrinks with the period (specification section 13.1).

=================================  =====  =================  ==================  ==================
Ports                              Clock  Budget, func (ns)  Budget, shift (ns)  Inside at 83.3 /
                                                                                 100 MHz, func (ns)
=================================  =====  =================  ==================  ==================
``fill_*``                         clk    5.4                5.4                 6.24 / 4.24
``res_*``                          clk    4.8                4.8                 6.84 / 4.84
``reg_*``                          rclk   20.0               20.0                28.5 / 28.5
``scan_in``, ``scan_out`` 0 to 7   clk    3.0                10.0                8.64 / 6.64
``scan_in``, ``scan_out`` 8        rclk   3.0                10.0                45.5 / 45.5
=================================  =====  =================  ==================  ==================

The timing models carry the insertion delay as clock tree arcs and must be
timed with propagated clocks, since an ideal clock leaves the insertion
delay out of every clock-to-output. At a load of 20 fF the clock-to-output
of ``res_data[0]`` is 5.08 ns at ``ss_100C_1v60``, 2.70 ns at
``tt_025C_1v80`` and 1.74 ns at ``ff_n40C_1v95`` on the 83.3 MHz base of
rel-30, and 5.09, 2.70 and 1.74 ns on the 100 MHz base of rel-31. The
5,750 flip-flops on ``clk`` include the 76 spare flops, and the 81 on
``rclk`` the two spare flops beside the register port. From release 1.5 the ``clk`` structure is the one
derived in section 12 of the specification, with the ``clk`` pin where
release 1.4 had it; its mean insertion at ``ss_100C_1v60`` fell from 4.54
to 3.03 ns and the clock-to-output by about the same 1.5 ns, so a chip tree
balanced to release 1.4 must be balanced again.

4 Resets and power-up
=====================

``rst_n`` resets the core domain and ``rrst_n`` the register-port domain.
Each is taken through a synchronizer on its own clock for assertion and
release, so a pin can be driven without regard to its clock. The core
domain takes its reset synchronously, at the fourth ``clk`` edge at which
``rst_n`` is sampled low, and ``fill_ready`` and ``res_valid`` fall one edge
earlier. Section 7 of the interfaces gives each edge. The rules below are
those of section 2.2 of the specification.

* Each reset pin must be held low for at least three cycles of its clock,
  with the clock running.
* At power-up both pins must stay low together until each has been low for
  three cycles of ``rclk``, the slower clock. A later reset of one domain
  alone needs no such care.
* ``test_mode`` must change only while both reset pins are low, as section
  5 gives.

SRAM contents and the vector register file survive every reset. No port
takes a transfer after the edge at which the logic behind it is reset.

5 Test mode and scan
====================

The block has nine scan chains, stitched after placement. While
``test_mode`` is 1 every macro chip select is held inactive, so a scan
session leaves the memories unchanged. The chains are listed below.

======  =====  ==============  ===============  ======
Chain   Clock  ``scan_in``     ``scan_out``     Flops
======  =====  ==============  ===============  ======
0 to 2  clk    west edge       west edge        709
3       clk    west edge       west edge        710
4 to 6  clk    west edge       west edge        709
7       clk    west edge       west edge        710
8       rclk   south edge      south edge       79
======  =====  ==============  ===============  ======

The 76 spare flops (section 11) are in no chain. Their data, scan-data
and scan-enable pins are tied low and their resets high, so they hold 0
through a test session.

A test session follows section 2.3 of the specification, in the order
below. Both clocks run at 25 MHz (40.0 ns) from the tester.

1. Both reset pins are driven low for three cycles of each clock, with
   ``test_mode`` and ``scan_en`` at 0.
2. ``test_mode`` rises.
3. Both reset pins are released. In test mode they drive the clears of the
   register port and of the request synchronizer directly, and a low pin
   would hold those flops during the shift.
4. Patterns are shifted with ``scan_en`` at 1 and captured with it at 0.
5. Both reset pins are driven low, with ``scan_en`` at 0, for three cycles
   of each clock. A select flop that held a shifted 1 is then cleared, and
   the synchronizers hold the reset.
6. ``test_mode`` falls, and the resets may be released.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal. The
grid has met4 straps 1.6 um wide at a pitch of 27.14 um and met5 straps 1.6
um wide at a pitch of 27.2 um. The straps that reach the die edge are its
connection points, and they form the ``VDD`` and ``VSS`` pins of the
abstract (1.6 x 1.6 um on met5, 1.6 x 0.3 um on met4). They are listed below.

===  =====  =====  ======  ==============
Net  Edge   Layer  Straps  Position (um)
===  =====  =====  ======  ==============
VDD  west   met5   55      29.9 to 1498.7
VDD  south  met4   84      5.8 to 2258.4
VDD  east   met5   48      29.9 to 1308.3
VDD  north  met4   77      5.8 to 2068.4
VSS  west   met5   56      16.3 to 1512.3
VSS  south  met4   84      9.4 to 2262.0
VSS  east   met5   48      16.3 to 1294.7
VSS  north  met4   77      9.4 to 2072.0
===  =====  =====  ======  ==============

The power of each revision was measured by sign-off in runs ``rel-30``
(83.3 MHz) and ``rel-31`` (100 MHz) on the testbench's
``workload`` run (twelve blocks searched in 117,120 ns at 83.3 MHz and in
98,150 ns at 100 MHz, with the activity of every net taken from that run without cell
delays), in functional mode at the typical corner (tt, 1.80 V, 25 C), with
the layout's extracted parasitics. The table below splits it as sign-off
does: macros are the ten SRAMs, the clock network is the cells of the
clock trees with their clock gates, registers are the flip-flops, and
other logic is every other cell.

========================  =========  =======  =========  =========  =====
Revision                  Macros     Clock    Registers  Other      Total
                          (mW)       (mW)     (mW)       logic      (mW)
                                                         (mW)
========================  =========  =======  =========  =========  =====
Base                      64.79      7.93     9.83       16.02      98.57
Change order              64.79      7.95     9.86       16.14      98.74
Base, STATUS fix          64.79      7.93     9.83       16.02      98.57
Change order, STATUS fix  64.79      7.95     9.86       16.14      98.74
100 MHz base              66.83      9.69     12.38      22.59      111.49
100 MHz change order      66.83      9.74     12.42      22.80      111.80
========================  =========  =======  =========  =========  =====

Leakage is 0.11 mW of each total. Each macro port is clocked only in the
cycles in which it is selected, so the macros' share follows the activity:
in this workload a reference bank's write port is selected in 3.9% of
cycles, its read port in 66.9% (banks 1 to 6) or 33.4% (banks 0 and 7),
the data memory's ports in 17.0% and 3.9% and the instruction memory's in
5.2% and 82.9%. The macro figures rest on typical-only Liberty views and
are estimates. A chip whose workload keeps the lanes busier, or reads the
memories more often, must repeat the analysis with its own activity.

The static drop of 0.26% per rail found at sign-off (0.32% on the 100 MHz
levels) assumes every one of
these 264 ``VDD`` and 265 ``VSS`` strap ends is fed. That analysis adds 6 mW
to each of the eight reference macros (256 x 32) and 3 mW to each of the two
other macros (512 x 32), on top of the macros' own Liberty power. A chip
that feeds fewer strap ends, or whose macro activity is higher, must repeat
the drop analysis.

7 Keep-out
==========

A keep-out of 200 x 200 um stands at the north-east corner of the die (x
2080.0 to 2280.0 um, y 1320.0 to 1520.0 um). It holds no cell, wire, strap
or pin of the block, and the straps of the east and north edges stop short
of it. The abstract has no obstruction there on any layer, so the chip may
route through it or place its own structures in it.

8 Window depth
==============

The change order adds register RING_DEPTH at offset 0x14 (section 8 of the
specification, section 4.4 of "Innsbruck-ME interfaces"). In the base
revision it reads 0 and ignores writes.

With a depth ``D`` in RING_DEPTH, the first ``D`` rows of the reference
memory form a ring, and ``me.sad`` reads row ``(rs1 + row) mod D``. The
fetch DMA then streams the search area through the ring, writing row ``f``
of the frame into reference row ``f mod D``, that is at fill addresses
``8 (f mod D)`` to ``8 (f mod D) + 7`` (section 2.2 of "Innsbruck-ME
interfaces"). It must write only rows that the running search does not
read, so a depth of 48 or more lets it load the next block's sixteen rows
during a search (section 4.4 of that document). A fill write and a read of
the same row after the wrap meet by the rules of section 6 of that
document. Loaded blocks are still
signalled to the program through PARAM0 (section 5 of that document). The
host must keep these rules:

* Legal depths are 0 (off) and 32 to 240.
* RING_DEPTH is written only while the core is halted, after the host has
  read CTRL.RUN as 0 or STATUS.HALTED as 1. A write while RUN is 1 is
  ignored.
* A core reset clears RING_DEPTH to 0.

The views of the change-order revision are built from its own layout, and
its pins, clocks and figures must be taken from those views.

9 Views
=======

``make views`` packages the finished layout of ``build/innsbruck_me`` into
``build/handoff/base``. ``make views REV=eco
PNR_BUILD=build/innsbruck_me_eco`` packages the layout of another build
folder into ``build/handoff/eco``; ``make views GRADE=100 REV=100`` packages
the 100 MHz base from ``build/innsbruck_me_100``, whose views carry the
constraints of that grade. The views are built,
never committed, and are rebuilt when the content of their inputs changes.
``make views-figures`` prints the tables of sections 2, 3 and 6 again for
the layout packaged, so this document can be refreshed when the die
changes. The views of one revision are listed below.

==============================  =============================================
File                            Contents
==============================  =============================================
``innsbruck_me.gds``            Finished GDS, pin shapes also on the drawing
                                layer
``innsbruck_me.lef``            Abstract, class BLOCK, pins with antenna data,
                                obstructions on every layer from nwell to met5
                                outside the keep-out
``innsbruck_me.v``              Netlist without supply pins (taps, fill and
                                decap left out, antenna diodes kept)
``innsbruck_me_pg.v``           Netlist with supply pins, every cell but fill
``innsbruck_me_<corner>.lib``   Timing model of each corner, from the func
                                mode
``innsbruck_me_<corner>.spef``  Parasitics of each corner
``innsbruck_me_func.sdc``       Constraints of the func mode, flat
``innsbruck_me_shift.sdc``      Constraints of the shift mode, flat
``check.txt``                   Figures of the checks below
``figures.rst``                 Tables of this document
==============================  =============================================

The corners are ``ss_100C_1v60`` with maximum RC, ``ff_n40C_1v95`` with
minimum RC and ``tt_025C_1v80`` with nominal RC. Each timing model is
written in a session of its own, from constraints without the driving cell
of the inputs, since a driving cell on the clock pin would count into every
arc. The delivered constraints keep it. Their port delays name one register
clock pin near the mean arrival as the reference.

The views are checked before they are delivered. The abstract is read back
and compared with the layout (size, every pin shape, the edge of every
signal pin and the free keep-out). Each model is read into OpenSTA and its
clock-to-output at ``res_data[0]`` is compared with flat timing, within 5
ps on rel-30 and rel-31. The netlist without supply pins is timed with each
extraction and each mode's constraints. Every net of the extractions is
found in it, and each of the 1,306 drivers without parasitics (1,339 on
the 100 MHz base) drives nothing. Most of
them are the open outputs of the spare cells and the unused read data pins
of the macros' read-write ports. The slack of
that flat timing is given below in ns.

============  ==========  =========  ===========  ==========
Corner        Func setup  Func hold  Shift setup  Shift hold
============  ==========  =========  ===========  ==========
ss_100C_1v60  0.251       0.324      1.511        0.408
tt_025C_1v80  3.421       0.143      6.542        0.192
ff_n40C_1v95  4.097       0.078      8.493        0.092
============  ==========  =========  ===========  ==========

On the 100 MHz base of rel-31, at 10.0 ns:

============  ==========  =========  ===========  ==========
Corner        Func setup  Func hold  Shift setup  Shift hold
============  ==========  =========  ===========  ==========
ss_100C_1v60  0.096       0.559      2.252        0.559
tt_025C_1v80  2.286       0.245      6.132        0.245
ff_n40C_1v95  2.984       0.127      7.601        0.127
============  ==========  =========  ===========  ==========

These figures use the layout tool's extraction. The sign-off command
extracts on its own and found +0.325 ns of setup slack at ``ss_100C_1v60``
and +0.075 ns of hold slack at ``ff_n40C_1v95`` in the func mode on the
83.3 MHz base of rel-30, and +0.144 and +0.125 ns on the 100 MHz base of
rel-31.

10 Limits of the views
======================

The SRAM macros have a Liberty view at the typical corner only. The models
and the flat timing use it at every corner, and the constraints derate the
macros by 10% against 5% for the cells. Every figure that rests on SRAM
timing is therefore an estimate. DRC and LVS at sign-off took the SRAMs as
black boxes, and DRC ran without the density rules.

The timing models carry no derates and leave out path exceptions with
``-to`` or ``-through``, which here are the crossings between ``clk`` and
``rclk`` inside the block. The chip applies its own derates to the models.
The shift mode has constraints but no timing model.

11 Spare cells and metal-only changes
=====================================

From release 1.2 every revision holds 76 clusters of spare cells, 988
cells and 9,224 um2, placed as fixed cells before placement (section 10.5
of the specification). They are counted apart from the synthesized cells.
A cluster holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a
MUX2, an XOR2 (all of drive 2), a buffer of drive 4, a scan flop with reset
and a tie cell. Unused spares have their inputs on the cluster's tie cell
and their outputs open. They draw leakage only, and the spare flops add
clock load on the leaves of ``clk``.

A late logic change is made on the routed database of a revision, by
rewiring spare cells and the nets they serve on met1 to met4. Every cell,
the fill, the clock tree, via4 and met5 stay as they are, so the change
needs new masks for metal and vias only. The first such change is the
STATUS fix (section 4.3 of "Innsbruck-ME interfaces"), which release 1.2
delivers on both revisions, so that four revisions exist. Each has its own
layout, netlist and views, and a chip takes the views of the revision it
builds.

The views of each revision are built from its own layout folder, as the
table below gives.

========================  ==================================  ==================
Revision                  Layout folder                       ``REV``
========================  ==================================  ==================
Base                      ``build/innsbruck_me``              ``base``
Change order              ``build/innsbruck_me_eco``          ``eco``
Base, STATUS fix          ``build/innsbruck_me_metal``        ``metal``
Change order, STATUS fix  ``build/innsbruck_me_eco_metal``    ``eco-metal``
========================  ==================================  ==================

``make views REV=name PNR_BUILD=folder`` packages one of them.
