.. ===========================================================================
.. specification.rst : Innsbruck-ME block specification
.. ===========================================================================

=====================================
Innsbruck-ME motion-estimation engine
=====================================

1 Design
========

Innsbruck-ME is the motion-estimation engine of a VGA H.264 encoder. It
searches a +/-8 pixel window around each 16 x 16 luma block and reports the
lowest sum of absolute differences (SAD) with its motion vector. The block is
one flat level, ``innsbruck_me``, in sky130hd with ten SRAM macros, clocked at
83.3 MHz (12.0 ns).

An RV32I in-order pipeline runs the search program from its own instruction
memory. A fused custom operation, ``me.sad``, reads one 256-bit reference row,
aligns 25 pixels at a byte offset and feeds ten SAD lanes. Each lane
compares sixteen pixels with one row of the current block and accumulates. A
tracker keeps the lowest cost and its vector, and the program sends one
result word per block to mode decision.

The engine is loaded through a 32-bit fill port from the fetch DMA, reports
on a 32-bit result port and is controlled through a four-phase register port
on its own clock. ``doc/interface.rst`` gives the behaviour at the ports and
registers in full. This document gives the structure, timing and rules behind
it.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed in the table below. SDC clock names equal
the port names. The clocks are asynchronous to each other in both modes.

=====================  =====  ============  =============  ====================
Name                   Port   func period   shift period   Uncertainty (setup /
                                                           hold)
=====================  =====  ============  =============  ====================
Core clock             clk    12.0 ns       40.0 ns        0.36 / 0.05 ns
Register-port clock    rclk   50.0 ns       40.0 ns        1.5 / 0.05 ns
=====================  =====  ============  =============  ====================

2.2 Resets
----------

``rst_n`` resets the core domain and ``rrst_n`` the register-port domain.
Each pin is taken through a synchronizer on its own clock, for assertion as
well as release, and must be held low for at least three cycles of its
clock with the clock running.

The core domain takes its reset through the flops' data inputs. Every core
flop that has a reset value loads it at each rising edge while the
synchronized reset is asserted, so every path from the synchronizer to a
macro input, a clock gate enable or an output port starts and ends at a
clock edge and is timed like any other path. An asynchronous clear would
reach those points a reset-tree delay after the edge, through paths that
static timing does not follow, and could change a chip select or a gate
enable inside a macro's or a latch's setup window. The only core flops that
keep a clear are the two of the register-request synchronizer, which reach
no macro pin, gate enable or port within a cycle.

The core synchronizer has three stages. The third drives the reset of the
core, and the second drives the reset of the two handshake outputs,
``fill_ready`` and ``res_valid``, so that each is 0 by the edge at which the
buffer behind it is cleared. A word is therefore never taken at an edge at
which its buffer is being reset. The latency of each part is given in the
table below, counted in ``clk`` edges from the first edge at which ``rst_n``
is sampled low (edge 1), and likewise for the release.

==============================  ==================  ====================
Part                            Reset from edge     Normal again at edge
==============================  ==================  ====================
``fill_ready``, ``res_valid``   3                   3
Rest of the core domain         4                   4
Register-port domain            2 (clear)           3
==============================  ==================  ====================

Eleven clock gates, one for each lane's accumulator and one for the
tracker's best cost, pass the clock while the reset is asserted, because
their flops clear only when clocked. Each enable takes the synchronized
reset as a term of its own, which is timed at the gate like the rest of the
enable. Every other gated group holds data without a reset value, so its
gate needs no reset term. The result FIFO's output register is one of them:
``res_valid`` stands on an ungated flop, and the gate, enabled when the port
is empty or its word is taken, serves the data flops alone.

The register-port domain keeps a two-stage synchronizer and asynchronous
clears, released synchronously. Its flops drive the register port and the
request level only, and they reach no macro.

In test mode both synchronizers are bypassed and each pin drives its
domain's resets directly.

The synchronized core reset is a data net with a fanout of about 330 flops
and eleven gate enables across the die. Its budget is the cycle less the
synchronizer's clock-to-output, the reset gate in front of each flop and
that flop's setup, about 10 ns at the slow corner. It is buffered by the
timing repair of the flow like any other net.

At power-up both reset pins must stay low together until each has been low
for three cycles of the slower clock (``rclk``). Released earlier, the core
domain could sample the register port's request level before the register
port's own reset has cleared it, and perform an access with unknown fields.
A reset of one domain alone at any later time needs no such care.

A reset of one domain leaves the other domain running. SRAM contents and the
vector register file survive every reset. The effect of each reset alone is
listed in the table below.

+-------------------------------+------------------------------+----------------------------------+
| Item                          | Core reset (``rst_n``)       | Register-port reset (``rrst_n``) |
+===============================+==============================+==================================+
| Core, SAD pipeline, tracker   | halted, emptied, best cost   | running                          |
|                               | 0xFFFF                       |                                  |
+-------------------------------+------------------------------+----------------------------------+
| CTRL, PARAM0, PARAM1, BLOCKS, | cleared to 0                 | kept                             |
| STATUS flags                  |                              |                                  |
+-------------------------------+------------------------------+----------------------------------+
| Fill buffer                   | emptied, ``fill_ready`` low  | kept                             |
|                               | (accepted words are lost and |                                  |
|                               | the DMA sends them again)    |                                  |
+-------------------------------+------------------------------+----------------------------------+
| Result FIFO                   | emptied, ``res_valid`` low   | kept                             |
+-------------------------------+------------------------------+----------------------------------+
| Register handshake, core side | acknowledge level cleared    | acknowledge level follows        |
|                               |                              | the dropped request              |
+-------------------------------+------------------------------+----------------------------------+
| Register handshake, rclk side | kept                         | ``reg_ack`` low, request         |
|                               |                              | dropped                          |
+-------------------------------+------------------------------+----------------------------------+

Flops that drive macro pins and output ports are reset only where they carry
a chip select or a valid flag, which clears to inactive. Address, data and
mask flops have no reset. A reset therefore either lets a memory write or a
result word complete whole or stops it whole. Up to edge 3 the core runs on,
and a macro access set up before edge 4 is performed at that edge. From
edge 4 every chip select is inactive. No port takes a transfer at edge 4 or
later while the reset lasts.

2.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz from the tester. Every
macro chip select is held inactive while ``test_mode`` is 1, so scan shift
leaves the memories unchanged.

A test session is entered and left in reset. On entry both reset pins are
held low for three cycles of each clock in ``func`` mode (``scan_en`` at 0)
before ``test_mode`` rises, so the synchronizers hold reset when the bypass
takes over. The resets are then released, because in test mode they drive
the clears of the register port and of the request synchronizer directly
and would hold those flops during the shift. Patterns are shifted with ``scan_en`` at 1 and captured with it at 0.

On exit both reset pins are held low, with ``scan_en`` at 0, for three
cycles of each clock before ``test_mode`` falls. With ``scan_en`` at 1 every
flop takes its scan input, so a synchronous reset does nothing, and a select
flop left at a shifted 1 would write its macro when ``test_mode`` falls. The
three cycles also fill the synchronizers with the reset, so it stays
asserted when the bypass ends.

3 Memories
==========

The block has ten single-clock macros, each with a read-write port 0 and a
read port 1. A macro latches its inputs at the rising edge of ``clk`` and
gives read data after the following falling edge, so read data is captured
at the next rising edge, next to the macro's pins.

==================  ===========  =======================================  =================================
Instance            Size         Port 0                                   Port 1
==================  ===========  =======================================  =================================
8 reference banks   256 x 32     fill writes                              ``me.sad`` row reads
Data memory         512 x 32     stores, ``me.vld`` first word, fill      loads, ``me.vld`` second word
                                 writes
Instruction memory  512 x 32     fill writes                              instruction fetch
==================  ===========  =======================================  =================================

A reference row is 256 bits wide and holds 32 pixels. Pixel ``p`` of row
``r`` lies in bank ``p / 4``, word ``r``, byte ``p mod 4``. The eight banks
hold 256 rows, which is eight 32 x 32 search windows.

3.1 Accesses that meet
----------------------

A memory can see a fill write and a read of the same row in one cycle, on
different ports. The outcome is fixed:

* The read goes first and returns the old row. The write is deferred.
* In the next cycle the deferred write has priority. It is performed, and a
  read of the same row in that cycle is not performed and waits one cycle.
  The reader stalls for that cycle.
* A core store or ``me.vld`` on data memory port 0 wins over a fill write,
  also a deferred one, which waits in the fill buffer. A read of its word
  meanwhile returns the old word.

Reads assert their chip select only when they read, and a halted pipeline
does not read. A read that a deferred write holds is dropped in that cycle
and asserted again in the next, while its reader stalls. A fill write whose
row meets a read is deferred also when the read skips the write's bank. These rules hold for the reference memory against
``me.sad``, for the data memory against loads and ``me.vld`` and for the
instruction memory against fetch. A fill word that is accepted is written
exactly once unless a core reset discards it.

4 Core
======

4.1 Pipeline
------------

The core is an in-order RV32I pipeline with five stages (IF, ID, EX, MEM,
WB) and full forwarding. The fetch address for the next cycle is presented
to the instruction memory combinationally, so a taken branch or jump, which
is resolved in EX, costs two cycles. A load followed by a dependent
instruction costs one cycle. The register file has 31 registers and x0 reads
0.

FENCE, ECALL and unknown opcodes execute as no-operations. Of funct7 only
bit 5 is decoded, where it selects SUB and SRA, so other funct7 values of an
RV32I opcode execute as the base operation. The reference model rejects such
programs rather than follow them. Encodings that RV32I reserves must not be
used; their effect is undefined. EBREAK halts the
core once all older instructions have completed, clears CTRL.RUN and sets
STATUS.HALTED. It waits in EX, as ``me.best`` does, until the SAD pipeline
and the tracker are empty, so every older ``me.sad`` has accumulated its
row and made its commit. Loads and stores ignore the address bits below their access
size, and fetch ignores bits 1:0 of the program counter. The program counter
wraps within the 2 KB instruction memory. A jump target's bits 1:0 are
dropped, so the program counter, AUIPC and links see them as 0. A jump at
0x7FC links 0x800.

4.2 Address map
---------------

The core addresses the data memory and the register block as listed below.
The instruction memory cannot be read or written by the core.

======================  ==================================  ================================
Byte address            Target                              Access
======================  ==================================  ================================
0x0000 to 0x07FF        data memory, word ``addr[10:2]``    load and store, any size
0x1000 to 0x101F        register block, word ``addr[4:2]``  load of any size; stores ignored
other                   none                                loads return 0, stores ignored
======================  ==================================  ================================

4.3 Start and halt
------------------

While CTRL.RUN is 0 the core is held with its pipeline, the SAD pipeline and
the tracker empty, the program counter at 0 and the best cost at 0xFFFF. A
write of 1 to RUN starts the program at address 0 with these cleared, so a
search aborted by clearing RUN leaves nothing behind. The lanes'
accumulators are kept, so a search begins with a ``me.sad`` that sets clear.
Clearing RUN halts the core at once. Instructions that have not reached WB
are discarded, and a store in EX in that cycle is not written.

5 Custom operations
===================

The operations use the custom-0 opcode (0001011) and select the operation by
funct3. The table below gives the fields. Unused bits must be 0.

==========  ======  ==================================================================
Operation   funct3  Fields
==========  ======  ==================================================================
me.sad      000     [11:7] offset, [19:15] rs1, [24:20] rs2, [28:25] row, [29] clear,
                    [30] commit
me.vld      001     [11:8] vd, [7] half, [19:15] rs1, [31:20] imm (signed)
me.vget     010     [11:7] rd, [18:15] vs, [21:20] quarter
me.best     011     [11:7] rd
me.out      100     [19:15] rs1
==========  ======  ==================================================================

Other funct3 values execute as no-operations.

**me.sad** reads reference row ``(rs1 + row) mod 256`` and compares it with
vector register ``row``. Lane ``l`` (0 to 9) takes the sixteen pixels that
start at pixel ``offset + l`` of the reference row and the sixteen pixels of
the vector register, and adds their absolute differences to its accumulator.
With ``clear`` set the accumulator is loaded instead. Beyond sixteen rows
without clear the sum wraps modulo 65,536. With ``commit`` set, each lane's
accumulated sum after this row enters the tracker as the cost of vector
``dx = offset - 8 + l``, ``dy = rs2`` (signed, -8 to 8). ``rs2`` must lie
in -8 to 8. The offset must lie in 0 to 7. ``me.sad`` writes no register
and issues every cycle.

**me.vld** reads data memory words ``w = (rs1 + imm)[10:2]`` on port 0 and
``(w + 1) mod 512`` on port 1 in one cycle, and writes them into quarters
``2 * half`` and ``2 * half + 1`` of vector register ``vd`` through the two
write ports. Quarter ``q`` of a vector register holds pixels ``4q`` to
``4q + 3``, pixel ``4q + b`` in byte ``b``. The 16 x 16 block is loaded by 32
``me.vld``.

**me.vget** writes quarter ``quarter`` of vector register ``vs`` to ``rd``,
through read port 1. It waits while an older ``me.vld`` has not written its
register.

**me.best** waits until the SAD pipeline and the tracker are empty, writes
the best word to ``rd`` and restores the best cost to 0xFFFF, so that the
next block starts afresh. The best word holds the cost in bits 31:16, ``dy``
in bits 15:8 and ``dx`` in bits 7:0, both in two's complement. With no
commit since the last restore it reads cost 0xFFFF with a zero vector.

**me.out** pushes ``rs1`` into the four-entry result FIFO and waits while the
FIFO is full.

6 SAD pipeline
==============

``me.sad`` goes through seven stages. Issue to accumulated row SAD is seven
cycles, the architecture's limit, so no stage may be added. The table below
lists the work of each stage.

=====  =================  =========================================================
Stage  Module             Work
=====  =================  =========================================================
S0     ``me_core`` (EX)   row address ``rs1 + row``, registered in
                          ``me_ref_addr``
S1     ``me_ref_addr``    address to the seven banks that hold the row's pixels,
                          latched at the rising edge
S2     ``me_ref_bank``    read, data after the falling edge, captured beside each
                          bank that was read
S3     ``me_align``,      256-bit bus to the aligner, 25 pixels selected by offset
       ``me_vrf``         and registered; current row read from VRF port 0 and
                          registered
S4     ``me_sad_lane``    sixteen absolute differences, first adder level
S5     ``me_sad_lane``    rest of the adder tree, row sum registered
S6     ``me_sad_lane``    16-bit accumulate in one cycle, or load when clear is set
=====  =================  =========================================================

``me_ref_addr`` also carries each operation's valid flag, offset, row, clear,
commit and ``dy`` from S1 to S6. When a deferred fill write blocks the S1
read, S1 holds, S0 and the core stall, and S2 gets an empty slot.

6.1 Tracker
-----------

The tracker takes the lanes' sums in the cycle after a commit row leaves S6.
Its first stage finds the lowest sum over the lanes, and the lowest lane
wins a tie. Its second stage compares that sum with the best cost, and a
lower sum replaces the best cost and vector. An equal sum does not, so the
earliest candidate in search order (``dy``, then ``dx``) is kept. The largest
possible SAD is 16 x 16 x 255 = 65,280, so the restored cost 0xFFFF is
replaced by the first commit. Commits are at least sixteen cycles apart in
the search program. The tracker takes a commit in every cycle.

7 Throughput
============

A +/-8 full search tests 17 x 17 = 289 vectors. The block sits at column 8
and row 8 of its 32 x 32 window. The lane count ``LANES`` (package
``me_pkg``) was set to 10 at the first synthesis, as section 9 derives. Each
vertical offset then takes two passes of sixteen rows at byte offsets 0 and
7, which cover ``dx`` from -8 to 1 and from -1 to 8. The cycle count of one
block is derived below.

+------------------------------------------+-----------+
| Item                                     | Cycles    |
+==========================================+===========+
| Block load, 32 ``me.vld``                | 32        |
+------------------------------------------+-----------+
| ``me.sad``, 17 x 2 x 16                  | 544       |
+------------------------------------------+-----------+
| Loop control, 17 x (two increments and a | 85        |
| taken branch with a two-cycle penalty)   |           |
+------------------------------------------+-----------+
| Setup, pipeline drain, ``me.best``,      | about 20  |
| ``me.out``                               |           |
+------------------------------------------+-----------+
| Total                                    | about 681 |
+------------------------------------------+-----------+

With eight lanes the program takes three passes at offsets 0, 8 and 9 (about
950 cycles), and with six lanes three at offsets 0, 6 and 11. The search
program selects the passes from ``LANES``. The limit is 1,100 cycles between
consecutive result words.

With every window and block loaded and PARAM0 raised before the program asks
for it, and ``res_ready`` held at 1, the delivered program
(``sw/search.hex``) takes 677 cycles between consecutive result words with
PARAM1 set and 676 with PARAM1 at 0, which saves one branch per block
(section 5 of Innsbruck-ME interfaces). Simulation gives these figures in
every revision at 12.0 and 10.0 ns. The testbench checks the limit on the
longest interval of its ``workload`` run, twelve blocks while the fill port
loads the next window and block, with ``res_ready`` low in about a tenth of
the cycles. Its blocks arrive in time, but the interval also counts any
cycle in which a word waits on the result port, and it reads 678 at 12.0 ns
and 677 at 10.0 ns.

8 Change order
==============

The change order adds a programmable window depth in register RING_DEPTH
(offset 0x14, 8 bits). While it is non-zero, the reference read row wraps
modulo the depth: ``rs1 + row`` is reduced by the depth when it is not below
it. The compare, subtract and select stand in ``me_ref_addr`` ahead of the
banks. The fill collision check compares the wrapped row. Legal depths are 0
(off) and 32 to 240, ``rs1`` must stay below the depth, and RING_DEPTH is
written only while the core is halted. With these rules ``rs1 + row`` stays
below 256 and one subtraction suffices. In the base revision word 0x14 reads
0 and ignores writes.

The wrap is placed in ``me_ref_addr`` at the input of the S1 address
register, so the register holds the wrapped row. Its output drives both the
bank read address and the fill collision check, so the two always see the
same row, and neither path gains logic. On the output of the register the
wrap had left the change-order layout 23 ps short of setup on the path
through the collision check and the core's stall, while the issue path
into the register has slack to spare. The borrow of the
subtraction selects the unreduced row, so a depth of 0 needs no test of its
own. RING_DEPTH is eight flops in ``me_regs``, cleared to 0 by the core reset
and kept through a register-port reset.

Outside these rules the result is still defined. A value outside the legal
set is stored as written, and the row read is then ``s - D`` when
``s = (rs1 + row) mod 256`` is not below the depth ``D``, and ``s``
otherwise. A write while CTRL.RUN is 1 is ignored. A search therefore reads
every row at one depth, and the outcome does not depend on the cycle in
which the write crosses from the register port.
Section 4.4 of Innsbruck-ME interfaces gives the outcome of every access.

In ring mode the search program keeps its window base below the depth by
subtracting the depth in software at each vertical step, and the fetch DMA
writes only rows that the running search does not read. The testbench's
ring-mode workload (twelve blocks at a depth of 60, with the next sixteen
rows streamed during each search) gives a longest interval of 747 cycles
between result words, one of them a cycle in which a word waits on the
result port, against 677 in the base revision (section 7). The limit of
1,100 is met. At the smallest legal depth, 32, the next block's sixteen rows
can load only after ``me.best``, and the longest interval of twelve more
blocks, 906 cycles, includes the program's wait for them.

8.1 STATUS fix
--------------

The STATUS fix is the first metal-only change, made on both revisions from
release 1.2. In the released revisions RUNNING is the core's own run state,
which falls when EBREAK leaves EX, while the register block clears RUN and
sets HALTED two core cycles later, when EBREAK leaves WB. For those two
cycles STATUS reads neither RUNNING nor HALTED. The fix takes RUNNING from
the register block itself, as RUN and not HALTED, so RUNNING holds until
HALTED rises and falls in the same cycle as RUN after a host write. The
core's run-state output is then unused and is removed. Section 4.3 of
Innsbruck-ME interfaces gives STATUS in each cycle of a halt for both forms.

The fix changes one bit of the register read word, which feeds the register
port's read data and the core's load path. It is made on each revision's
routed database from spare cells (section 10.5), with no cell added, moved
or resized. The netlists of the fixed RTL and the routed layout give the
edit list, and the equivalence checker proves the patched netlist equal to
the fixed RTL.

9 Size and lane count
=====================

The statement of work estimates 38,000 cells and lets the lane count move
between 6 and 10 once the first synthesis gives the area. The first
synthesis with eight lanes gave 25,475 cells (registers kept by name), of
which the eight lanes took 7,260. Ten lanes gave 27,883 cells, the nearest
count to the estimate that the range allows, so ``LANES`` is 10. No logic is
added to reach a size. The aligner then selects ``LANES + 15`` = 25 pixels at
offsets 0 to ``17 - LANES`` = 7.

10 Floorplan
============

10.1 Arrangement
----------------

The eight reference banks stand in two rows of four, with their read ports
facing the band between the rows. The south row is placed in R0 and MY and
the north row in MX and R180, mirrored in pairs, so that each gap holds the
pins of one port: 10 um between read-address edges and 15 um between
write-address edges. Banks alternate between the rows from west to east, so
pixels 0 to 31 run west to east and each aligner output draws on
neighbouring banks. Channels of 25 um along the north and south edges carry
the fill bus to the write ports.

The instruction memory stands at the band's west end and the data memory at
its east end, both in R0, 30 um from the die edge. The datapath fills the
band between them: the capture flops along both rows, the aligner, the
lanes, the VRF, the tracker and the core. A 40 x 40 um area in the middle of
the datapath, beside ``me_ref_addr``, is kept at low density for the change
order. The placer puts ``me_regs`` in the pocket east of the south row,
beside the register pins, about 900 um from that area, and not beside
``me_ref_addr`` as the plan asks.

The 200 x 200 um keep-out at the north-east corner holds no cell, no signal
wire and no strap. The fill and scan pins enter on the west edge within the
band, the result pins on the east edge and the register pins on the south
edge east of the south row. Power straps run on met4 (vertical, 27.14 um
pitch) and met5 (horizontal, 27.2 um pitch), and met5 crosses the macros.
Signals use met1 to met4.

10.2 Outline
------------

The die is 2280 x 1520 um (3,465,600 um2), and the starting utilization is
21.9%. The target outline of 46% at 3:2 is 2040 x 1360 um for the 286,602
um2 of synthesized cells, and its free core, less the macros and the
keep-out, is 622,272 um2. The macros obstruct met1 to met4 over their whole
area and met5 carries only power, so every signal wire runs in that free
core. The table below sets what the outlines offer against what the design
needs, with the 2.80 m of wire of the routed base scaled by the die's side.

====================================  ==============  ==============
Figure                                46% outline     2280 x 1520 um
====================================  ==============  ==============
Free core (um2)                       622,272         1,305,690
Cells after layout and taps           63% of it       31% of it
met1 to met4 tracks less rails and    4.18 m          8.77 m
straps
Wire                                  2.51 m          2.80 m
Wire over tracks                      60%             32%
Global-route demand over capacity     117%            51%
====================================  ==============  ==============

Routing capacity limits the outline. Every layout that closed used under a
third of its tracks, while the 46% die would need 60% and its global route
asked 17% more than the layer capacity. No arrangement at that die helps.
Two rows of macros hold at most seven of the ten beside the keep-out, so at
least three stand in a band of about 510 um, which leaves the datapath 0.3
mm2 or less for 0.4 mm2 of cells.

The arrangement of section 10.1 needs a die at least 2207 um wide for the
north row and the keep-out. At that width setup missed by 2.9 ns on the
detours of the global route, at 2250 um sign-off found setup short by
0.10 ns, and at 2280 um the layout routed with +0.21 ns. The die is
therefore 2280 x 1520 um. The die-area goal of 2,790,000 um2 remains
unmet by 24%.

Release 1.1 stepped the arrangement again from 2207.4 um to 2265 um with
the released flow. Every step routed and met the flow's timing, but only
2265 um routed globally with no overflow, and sign-off's margins were gone
below it. The base passed every sign-off check on the 2265 um die, but the
change order, replayed on it unchanged, missed setup by 0.39 ns on the
data memory's second port through the register read gates, because the
register block then stood in the pocket east of the south row. With the
register block drawn to the middle of the band, the change order's wrap
into ``me_ref_addr`` missed instead, by 84 ps. The die therefore stays at
2280 x 1520 um for both revisions.

10.3 Arrangements and their smallest die
----------------------------------------

Each arrangement's smallest 3:2 die follows from two bounds. The first is
geometric: the macros (bank 479.78 x 397.5 um, memory 683.1 x 416.54 um)
with their gaps and channels (25 um outer channels, 10 um read gaps, 15 um
write gaps, 30 um from a memory to the die edge, 25 um between macros whose
facing sides carry different ports) and the keep-out must fit. The second is the datapath block, the band's free
rectangle that holds the lanes, the aligner, the VRF, the tracker and the
core. The 2280 x 1520 um layout held those cells in an 853.3 x 665.1 um
block at 54.5% and closed with +0.21 ns, while in release 1.0 57.0% on the
2250 um die missed sign-off by 0.10 ns and 63.3% on the 2207 um die did not
route. The
block must therefore hold 309,300 um2 of cells at 55% or less. A port that
faces another macro across the band needs a channel of 60 um for its wires
and capture flops.

The table below gives both bounds for each arrangement and the die that
meets both, as derived by ``flow/derive_outline.py`` on steps of 0.5 um.

==================  ===============  ==================  ==============  ==========
Arrangement         Fits from (um)   Datapath at 55%     Die (um)        Area (mm2)
                                     from (um)
==================  ===============  ==================  ==============  ==========
Plan                2207.0           2274.5              2274 x 1516     3.449
Memories beside     2207.0           2275.0              2275 x 1517     3.450
the core
Bank 7 lowered      2015.0           2357.5              2358 x 1572     3.705
Bank 7 turned       1985.0           2367.5              2368 x 1578     3.737
Memories north      2295.0           2295.0              2295 x 1530     3.511
==================  ===============  ==================  ==============  ==========

The plan's arrangement is bound by its datapath block, not by the north row,
because both memories stand in the band and take 1,426 um of its width.
Moving both memories beside the core at the band's west end leaves that
width as it is. Lowering or turning bank 7 below the keep-out frees the
north row, but the bank then takes the band's east end and pushes the data
memory west, so the datapath block shrinks by more than the die gains.
Taking the memories out of the band widens the datapath block, since three
turned banks (397.5 um wide each) take their place, but the turned banks
then stand over the south row and under the memories, and the band must
hold a turned bank with three port channels (section 10.4). No arrangement
derives a smaller die than the plan's, whose bound is its datapath block.
The derivation ranks the arrangements, and the die itself is set by runs
(section 10.2).

10.4 Memories-north arrangement
-------------------------------

The memories-north arrangement puts bank 1, the instruction memory (MX) and
the data memory in the north row beside the keep-out, and turns banks 3
(R270), 5 and 7 (R90) in the band, bank 3 at its west end and banks 5 and 7
at its east end. It widens the datapath block to 938.8 x 611.6 um on a
2228.1 x 1485.4 um die, but it does not close, for three reasons. The data
memory's port 1, which serves loads and the second word of ``me.vld``, has
its read data on the memory's north edge and so faces the die edge in the
north row. The turned banks at the east end stand under a memory and over
the south row, so the channel above them carries the data memory's first
port, its second port's data and bank 7's read data, and bank 7 reads into
bank 5's write port. A turned bank's supply ring would have to reach met5
through its own met4 obstruction. Counting a 60 um channel for each port
that faces another macro makes the die 2295 x 1530 um, larger than the
plan's. The trial runs confirmed the east end as the bound: global routing
overflowed there with either memory in the east slot (751 and 667 nets
across about 375 tracks). The arrangement was therefore rejected.

10.5 Spare cells
----------------

Spare cells let a late logic change be made in metal alone. They stand in
clusters, each of which can rebuild a small piece of control or decode
logic, a comparison or a select. The table below gives one cluster. Gates
have drive 2, so that a spare can drive a rewired net across its
neighbourhood, and the buffer has drive 4 for a longer net.

==============  ==========  =====  ==========================================
Kind            Cell        Count  Serves
==============  ==========  =====  ==========================================
Inverter        inv_2       2      polarity of any rewired signal
NAND2, NOR2     nand2_2,    2, 2   decode, enables, AND and OR terms
                nor2_2
AOI21, OAI21    a21oi_2,    1, 1   a gated term with an override
                o21ai_2
MUX2            mux2_2      1      select, hold or bypass of a register input
XOR2            xor2_2      1      equality and bit compare
Buffer          buf_4       1      a long or heavily loaded rewired net
Scan flop       sdfrtp_2    1      a new state bit
Tie cell        conb_1      1      the constants of the cluster
==============  ==========  =====  ==========================================

The logic most likely to change is the core's control and the register
block's decode, the address and compare logic ahead of the reference banks,
the result FIFO's control, the tracker and the fill path. Their modules are
``me_core``, ``me_regs``, ``me_result``, ``me_ref_addr``, ``me_tracker`` and
``me_fill``. A grid of one cluster per 150 x 150 um covers the standard-cell
area, and a finer grid of about 100 um covers the box that holds the middle
80% of each such module's flops in the released layout. A grid point that
falls on a macro or a kept area moves to the nearest clear footprint within
75 um or is dropped, and a point within 50 um of an earlier cluster is
dropped. A cluster takes up to four rows of about 29 um.

No cluster stands in a macro's pin gap or in any other channel of section
10.1, in the 60 um strips along the read edges of both bank rows where the
256-bit read bus and its capture flops lie, in the aligner's output fan-out
(730 to 1160 um by 720 to 830 um), or in the low-density area kept for the
change order. Each keeps 5 um from these areas, so the clusters that serve
``me_ref_addr``, ``me_tracker`` and ``me_result`` stand just beside the
read strip and the low-density area.

The clusters are placed as fixed cells at the floorplan stage, before global
placement, so every netlist that sign-off and the tests read holds them.
Each spare input is tied through the cluster's tie cell, the flop's reset to
its high output and every other input to its low output. Outputs are open.
A spare flop that a later change puts in the fan-in of a macro input, a
gate enable or a port handshake keeps its clear tied high and takes the
synchronized core reset through its data input, by a spare gate of the same
cluster or within reach of it (section 2.2). The edit script stops where no
such gate is within reach.
The spare flop is clocked from the core clock, so the clock tree hangs it on
a nearby leaf, and it has a timed data pin like any other. Spares are named
``spare_*``, belong to no scan chain and are counted apart from the
synthesized cells. On the 2280 x 1520 um die the plan gives 76 clusters of
13 cells, 988 cells and 9,224 um2, 3.2% of the synthesized cell area.

Two more spare flops (``sdfrtp_2``) stand beside the register-port logic at
the south edge, with a tie cell of their own, and are clocked from
``rclk``, since the clusters hold none on that clock. They are named
``spare_rclk_*``. Every spare flop hangs on a free-running leaf of its
clock, never behind a clock gate (section 11.2), and the floorplan check
holds that.

11 Power
========

11.1 Workload power of release 1.2
----------------------------------

Power is judged on the testbench's ``workload`` run at the typical corner
(tt, 1.80 V, 25 C), with the activity of the routed netlist and its
extracted parasitics. The table below splits the figure of release 1.2 (run
``rel-3``, base revision) by kind. The macro line holds the 54 mW that the
limits add for the drop analysis (6 mW per reference bank and 3 mW per
other macro) and about 35 mW from the macros' own Liberty views.

====================  ==========  ===========================================
Part                  Power (mW)  Content
====================  ==========  ===========================================
Macros                89.04       54.00 fixed, 35.04 from the Liberty views
Clock network         11.16       buffers and inverters of both clock trees,
                                  and the 64 clock gates of the vector
                                  register file
Registers             16.45       about 5,750 flops, 2,048 of them in the
                                  vector register file
Other logic           18.25       lanes, aligner, core and the rest
Total                 134.90
====================  ==========  ===========================================

The macros' Liberty views charge the clock pin of each port for every
clock edge, whether the port is selected or not, and the same energy for a
read, a write and an idle cycle. A port that is clocked only when selected
therefore saves its clock energy in every idle cycle. The table below gives
each port kind with the fraction of the workload in which it is selected.

==========================  =====  ============================  ===========  ========
Macro port                  Ports  Use                           Selected     Power
                                                                 (workload)   (mW)
==========================  =====  ============================  ===========  ========
Reference bank, port 0      8      fill writes                   3.9%         12.8
Reference bank, port 1      8      ``me.sad`` row reads          66.9%        12.8
Data memory, port 0         1      stores, ``me.vld``, fill      17.0%        2.3
Data memory, port 1         1      loads, ``me.vld``             3.9%         2.3
Instruction memory, port 0  1      fill writes                   5.2%         2.3
Instruction memory, port 1  1      fetch                         82.9%        2.3
==========================  =====  ============================  ===========  ========

Registers and their clock leaves draw power in every cycle, also when
they hold. Outside the vector register file no register group was gated in
release 1.2, so a register with an enable held its value through a
recirculating multiplexer. The groups of eight or more flops with a common
load condition are listed below with their power in release 1.2 (flops
only, without their share of the clock network).

=============================  =====  ==========  ==================================
Group                          Flops  Power (mW)  Loads when
=============================  =====  ==========  ==================================
Core register file             992    3.29        the register is written
Lane pair sums (S4)            720    3.98        S4 is valid
Reference bank capture (S2)    256    1.48        the bank was read in S1
Aligner output (S3)            200    1.16        S3 is valid
Lane accumulators (S6)         160    0.90        S6 is valid
VRF read data (S3)             128    0.74        S3 is valid
Lane row sums (S5)             120    0.68        S5 is valid
Fill buffer entries            88     0.33        a word is taken into the entry
Result FIFO entries            96     0.32        a word is queued in the entry
Result output register         32     0.11        the port is empty or taken
Tracker best cost and vector   28     0.10        cleared, or a lower cost arrives
Tracker minimum                30     0.10        a commit row leaves S6
Tracker commit fields          10     0.03        a commit row is in S6
=============================  =====  ==========  ==================================

11.2 Clock gating
-----------------

Every clock gate is an ``me_clock_gate``, a latch-based integrated gate
(``sdlclkp``) whose latch is open while the clock is low, so the enable
must settle before the rising edge at the gate. Each enable is timed as a
gating check at its gate. The fetch and load selects are combinational
through the core's stall and the collision compare, and the gate's clock
arrives earlier than the macro's clock pin by the gate's delay, so these
are the tightest enables. The test enable is ``scan_en``, so every gate is
open while the chains shift.

Each macro port has its own gate. Its enable is the port's chip select, so
in functional mode the port's clock pin rises in exactly the cycles in
which the port is accessed. The macro's model keeps a stopped port's read
data, but no valid data is taken from it. A bank's capture register loads
only in the cycle after that bank's read, and the fetch and load paths mark
their data valid only in the cycle after a performed read. The fetch queue
and decode registers still take the read bus on a decode advance without an
arriving word, with their valid flags at 0. The reference banks are read only where the row's
pixels lie. At an offset from 0 to 3 the 25 pixels lie in banks 0 to 6, and
at 4 to 7 in banks 1 to 7, so seven of eight banks are read. An illegal
offset (8 to 31) selects no pixel and reads no bank. The aligner then gives
zero pixels, as before, so each lane adds the sum of the current row's
pixels, and a commit row is committed as usual. Each bank's capture
register is clocked in the cycle after its own read. Held reads keep their
select where the pipeline re-reads: a fetch or load that a deferred fill
write holds is read again in the next cycle with its select asserted.

The register groups of section 11.1 each get a gate whose enable is the
group's load condition, one gate per register of the core register file,
per stage of each lane, per fill and result entry, and per tracker stage.
The register block (``me_regs``), the S1 to S6 sideband (``me_ref_addr``),
the register port, the core's pipeline registers and the synchronizers stay
on free-running leaves. So do every spare flop and any flop that a later
change adds, since no spare cluster holds a clock gate. A metal-only change
may still rewire a gate's enable through spare gates, where the gating
check at the gate then times it.

The flops that drive a gate's enable or a macro's chip select take the
synchronized core reset through their data inputs (section 2.2), so an
enable changes only a clock-to-output and a logic delay after a rising edge
and cannot cut a pulse on a macro clock. The reset assertion check times
every path from the synchronizer to each macro input, gate enable and
output port, setup at the slow corner and hold at the fast one, on every
revision (``make check-reset-timing``). In release 1.3 the clears reached
the instruction memory's select and gate enable up to 1.09 ns more than a
cycle after the edge at the slow corner, and 2.81 ns in release 1.2.

11.3 Savings
------------

The table below gives the saving estimated from release 1.2's activity
for each measure, in order of size, beside the saving measured in release
run ``rel-5`` on the base. A port's saving is its clock energy in the
cycles in which it is not selected. A register group saves its clock pin
energy in the cycles in which it does not load, less the clock buffers
and gates that its subtree adds. All macro figures rest on typical-only
Liberty views and are estimates.

====================================  =============  =============
Measure                               Estimate (mW)  Measured (mW)
====================================  =============  =============
Reference bank write ports            12.3           12.3
Reference bank read ports             5.3            5.3
Data memory, both ports               4.1            4.1
Instruction memory, both ports        2.6            2.6
Core register file and its leaves     about 4        3.9
Lanes, aligner, capture, VRF read     about 3        1.0
Tracker, result and fill entries      about 0.5      0.6
Clock trunk and repair buffers                       3.8
Other parts, net                                     -0.4
Total                                 about 32       33.2
====================================  =============  =============

The lanes save less than estimated, because their stage registers are
valid in most workload cycles and their gated subtrees add 1.6 mW of clock
buffers and gates. The clock trunk and the buffers that repair inserts
shrink, with fewer free-running sinks and fewer hold multiplexers. The measured figures come from the breakdown
of sign-off's per-instance power (``make power-report``). The other parts
are the lanes' logic (0.7 mW more) and the clock leaves of the register
block and the top level, less the logic of the banks, the VRF and the fill
buffer, where recirculating multiplexers were removed.

The read-port figure counts the whole workload, in which a read port is
selected in 66.9% of cycles. Banks 1 to 6 hold pixels at every offset, so
only banks 0 and 7 are read less often (33.4% of cycles). In sustained
search (544 row reads in 677 cycles) the read ports save about 3.8 mW, 1.3
mW of it from the seven-bank read. The target is at most 118.0 mW of
workload power at the typical corner, 12.5% below release 1.2, on every
revision.

11.4 Clock tree with the gates
------------------------------

Each macro gate stands beside the clock pin it drives, so a macro clock pin
lies one gate delay below the leaf that feeds the gate, and the tree
builder balances the gate against the free leaves of the registers. Three
paths bound that balance:

* Read data leaves the macro after the falling edge at its clock pin and is
  captured at the next rising edge beside the macro. A macro clock pin that
  is late against its capture registers takes its lateness from the half
  period that the read data has.
* The macro's inputs are launched by registers near the mean arrival. A
  late macro clock pin adds its lateness to the hold that those inputs need
  at the fast corner.
* A gate latches its enable at its own clock pin, one gate delay ahead of
  the macro's clock pin, so a chip select has that much less time as a gate
  enable than as a macro input.

The table below gives these figures for the base of release run ``rel-11``
on the clock structure of section 12 (``make clock-budget``), and the core reset's assertion from the reset
assertion check (``make check-reset-timing``). The macro clock pins stay
within 3% of the period of the register mean, the limit for macros on port
paths, and every path keeps its margin.

==================================================  ================  ================
Figure                                              ss_100C_1v60      ff_n40C_1v95
==================================================  ================  ================
Mean clock arrival at the registers                 3.930 ns          1.386 ns
Macro clock pins from that mean                     -139 to +54 ps    -51 to +17 ps
Worst setup slack of macro read data                +1.704 ns
Worst setup slack at a macro input                  +0.713 ns
Worst hold slack at a macro input                                     +0.210 ns
Worst setup slack of a gate enable                  +0.313 ns
Worst hold slack of a gate enable                                     +0.568 ns
Core reset, synchronizer to the reset data inputs   +4.199 ns         +0.360 ns
Core reset, reset flops to macro inputs             +1.174 ns         +0.506 ns
Core reset, reset flops to gate enables             +0.899 ns         +0.571 ns
Core reset, synchronizer to the eleven reset terms  +5.109 ns         +1.060 ns
Core reset, reset flops to the port handshakes      +3.722 ns         +0.446 ns
==================================================  ================  ================

The worst gate enable is the fetch select of the instruction memory's
port 1, as expected. No path from the synchronizer to a macro input, a gate
enable or a port passes a clear pin. In release 1.3 the same check failed
by 1.086 ns at the instruction memory's select and 1.079 ns at a gate
enable, every path through a clear pin. The synchronized reset net keeps
4.2 ns of its budget of section 2.2 at the slow corner. The gates of the
fill entries and of the result FIFO take their enables from the fill and
result ports. Their clock pins stand 0.88 to 1.22 ns ahead of the register
mean at the slow corner (ideal edge at the pin, ``rel-11``), ahead of the flops they drive, and their enables
are timed by the gating check. They are no registers, so the port-register
skew limit is not applied to them, and the skew report lists them apart.

The port budgets count from the mean clock arrival of all ``clk``
registers, and every register that a port reaches or is reached from, the
scan-chain ends included, must stay within 2.00% of the period of that mean
(240 ps) at both corners on every revision. The tree builder balances each
gate against the free leaves by an estimate of the subtree behind it.
Gated and free registers then arrive together on the whole, their means 8
ps apart at the slow corner, but a free flop on a short chain beside a gate
comes up to 250 ps early, and the worst port registers of release 1.3 were
such flops. After the tree is built, each port register more than 60 ps
from the mean at either corner moves to a leaf within 40 um that arrives
nearer it, behind the same gate or on the free tree, that drives fewer than
12 registers and keeps its slew within 0.18 ns, or an early one takes a
clock buffer of its own. A leaf that holds early port registers alone
takes one buffer for the whole leaf first. A move stands only if it gains
20 ps. This centres the port registers to within about 80 ps on estimated
wires. Routing then moves a register by about 46 ps (one standard
deviation) against the mean, and the register file's gated subtrees by up
to 70 ps.

The change order adds eight flops to free leaves and about 250 cells on the
frozen tree. It moved the figure by 3.4 ps in release 1.3 and by 7.6 to
7.8 ps in release 1.4. A base held at 1.5% (180 ps) leaves 60 ps for the
change order, about eight times its largest shift seen. In release run
``rel-8`` the base reads 149.8 ps (1.25%) at the slow corner, 90 ps inside
the limit, and the change order 157.4 ps (1.31%). On the clock structure
of section 12 the step still moved 51 port registers in release run
``rel-11``, where the base reads 159.1 ps (1.33%) and the change order,
whose flops join a leaf reserved for them, 148.8 ps (1.24%).

12 Clock structure
==================

The ``clk`` tree is designed from the floorplan and built by the clock
stage's own script before the tree builder runs; the tree builder then
builds only the leaves below the clock gates and the matched stages, and
the ``rclk`` tree. Every position follows from the ``clk`` pin, the macros,
the core area and the floorplan's keep-outs by query, so every layout of
one floorplan gets the same trunk, and the clock tree check holds a layout
to it. The figures of this section are those of the base in release run
``rel-11`` (clock report, ``make clock-budget`` and sign-off); trial run
``ck-17`` and the release attempt ``rel-10``, without the change order's
reserved group (section 12.3), gave the same trunk and figures within
20 ps.

12.1 Sinks by region
--------------------

The ``clk`` pin's net reaches 5,750 registers (the 76 spare flops among
them), 20 macro clock pins and 164 clock gates; ``rclk`` reaches 81
registers, the two ``rclk`` spares among them, and the clock script's query
of the ``clk`` pin's net leaves them alone. The registers fall into eight
regions, each with a tap: the four quarters of the datapath block, and the
south and north halves of the band's west end (beside the west middle
memory) and of the east column (``me_regs``, the result block and the data
memory's neighbours). The fill entries stand in the band's west end and
``me_ref_addr`` in the datapath block's south quarters. The change
order's RING_DEPTH flops stand in its area there and join a leaf reserved
for them (section 12.3). Each
macro clock pin is driven by its own gate beside it; the pins of
neighbouring banks that face one gap share a tap, and each middle memory's
port has a tap of its own, fourteen macro taps in all.

=======================  ===========  ==============  ============
Region (tap)             Free flops   Gated flops     Register mean at ss / ff (ns)
=======================  ===========  ==============  ============
datapath block, SW       323          1,396           3.043 / 1.087
datapath block, SE       318          192             3.068 / 1.082
datapath block, NW       4            916             2.992 / 1.063
datapath block, NE       9            1,984           3.084 / 1.110
band west end, south     12           120             2.988 / 1.065
band west end, north     2            44              2.935 / 1.040
east column, south       144          0               3.085 / 1.110
east column, north       21           256             3.057 / 1.091
=======================  ===========  ==============  ============

The means are those of the gated registers, or of the free ones where a
region has no gated register. Nine spare flops hang below macro taps by
their own buffers and are counted under no region above.

12.2 Trunk
----------

The ``clk`` pin stands on the west edge at y = 608.3 um, between the west
middle memory's write-port pins. Its net feeds three ``clkbuf_16`` cells in
the west channel: the pin cell and the north head on the north corridor
(y = 1009.1 um), above the middle memories, and the branch cell on the south
corridor (y = 541.3 um). The corridors are the middles of the widest free
stretches of the channels above and below the middle memories, clear of the
read-bus strips and the spare clusters. The pin cell drives two roots on
the north corridor, at the free columns of the datapath block's west and
east quarters (x = 931.0 and 1369.4 um), a straight run of about 924 um.
The west root drives the taps of its column and of the band's west end;
the east root those of its column and of the east column, a south head and
a north-east head. Every register region thus shares the pin cell and a
root with the others, which the timer credits against its derates (CK-8
of the design review). The north head, the north-east head, the branch
cell and the south head drive the macro taps.

Trunk and tap cells are ``clkbuf_16`` (macro taps ``clkbuf_8``), placed as
fixed cells 5 um clear of the macros, the change order's area, the read
strips and the spare clusters, and every trunk net is a straight run or a
column with its sinks on it. The trunk nets take a wire rule of single
width and double spacing; a wider wire adds more capacitance than it saves
resistance over these lengths. The stage delays at ss are 0.43 ns for the
pin cell with the port net, 0.47 and 0.50 ns for the roots with their
924 and 1,362 um runs, and 0.33 to 0.77 ns for the register taps, the
largest at the datapath block's north-east quarter with its 1,984 gated
flops; at ff they are 0.15 to 0.32 ns. The roots' outputs arrive at 0.95 to
1.00 ns at ss.

12.3 Gates, matched stages and leaves
-------------------------------------

Below a tap, a gated flop sees the gate (``sdlclkp_4``, 0.40 to 0.44 ns at
ss) and its leaf. Every free register therefore stands in a group of up
to 32 registers within 250 um on a matched ``clkbuf_4``, whose delay
follows the gate's within 50 ps at ss and 15 ps at ff at the load of a few
leaf buffers (CK-1). The datapath block's south-west quarter, whose tap
would exceed a ``clkbuf_16``'s load with more than 64 gates and matched
stages, takes a distribution level of two ``clkbuf_16`` cells (CK-2). The
tree builder builds the leaves below each gate and matched stage from
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` cells, in clusters of up to 36
sinks within 600 um, so that the spread gates of the register file get one
level of leaves. A leaf of registers whose slew exceeds 0.21 ns at ss by the
placement estimate, within 10 ps of the 0.22 ns at ss that sign-off's
150 ps at tt comes to, gets a second buffer of its size for the half of its
registers along its longer side. Bank captures in one row along a macro
edge are such leaves: bank 3's read 0.224 ns with one ``clkbuf_16`` for 32
flops over 411 um, and 150.76 ps at tt after routing (run ``rel-18``).

The taps' arrivals differ by their subtrees, so the flops and the macro
clock pins are balanced, not the taps: after the leaves are built, each
tap or matched stage whose sinks arrive more than 0.15 ns ahead of the
datapath block's register mean at ss takes a chain of delay cells
(``clkdlybuf4s50_2``, ``clkdlybuf4s25_2`` or ``clkbuf_2``), chosen by their
delays at ss and ff together, since a chain trimmed at ss alone came
0.12 ns late at ff (CK-9). ``rel-11`` took 106 trim cells. A port register
still more than 60 ps from the mean at either corner then moves one level
up if late or takes a ``clkbuf_2`` of its own if early (section 11.4). A
leaf that holds early port registers alone takes one ``clkbuf_2`` ahead of
its leaf buffer instead, as the result port's 32 data registers do.

The twelve free registers nearest the change order's area form a matched
group of their own, ``clk_match_datapath_sw_reserve``, whose leaf thus
keeps room for the change order's eight flops with short wires (20 sinks
with them, as a matched leaf elsewhere). Spare flops and the port step
leave that group alone. Without it the leaves that pass the area had no
room within the change order's bound of 0.18 ns at ss, and the first
replay on this tree (release attempt ``rel-10``) hung the eight flops on
two spare flops' own buffers (CK-3, CK-12 of the design review).

Spare flops stay off the tree while the leaves are built. Each then joins
the nearest free leaf that keeps its slew within 0.18 ns at ss by the
placement estimate, or takes a ``clkbuf_8`` of its own at the nearest pin
of the nearest free clock net (CK-7, CK-11); 57 of the 76 did so in
``rel-11``.

12.4 Expected and measured figures
----------------------------------

The shortest path from the pin to a gated flop is the pin cell, a root, a
tap, a gate and a leaf: with the stages of ``rel-11`` at ss, 0.96 ns to the
root's output, 0.33 ns for the south-west tap, 0.40 ns for the gate and
about 0.48 ns for a loaded ``clkbuf_8`` leaf, about 2.2 ns. That lower
bound stands more than two stages below the 3.5 ns limit of mean insertion
at ss; the trims that bring the other regions to the latest quarter's mean
take the measured mean to 3.03 ns.

====================================  ==============  ==============
Figure (``rel-11``, base)             ss_100C_1v60    ff_n40C_1v95
====================================  ==============  ==============
Register insertion, min / mean / max  1.96 / 3.03 /   0.70 / 1.09 /
                                      3.59 ns         1.29 ns
Macro clock pins, min / mean / max    2.90 / 2.97 /   1.03 / 1.06 /
                                      3.09 ns         1.10 ns
Gate clock pins, mean                 1.95 ns         0.74 ns
Port-register skew                    159.1 ps        56.8 ps
                                      (1.33%)         (0.47%)
====================================  ==============  ==============

The network holds 970 buffers (7 trunk, 22 tap,
2 distribution, 48 matched, 106 trim, 57 spare buffers and 728 leaves),
against 2,236 in release 1.4, in 10 levels (14), with 186.5 mm of clock
wire (203.3 mm on release 1.4's layout by the clock report's measure). The macro clock pins stand within 3% of the
period of the register mean at both corners (within 1.2%). With the core's
stall behind a held S1 read the base of run ``rel-23`` holds 1,074, over
the limit (section 13.4).

The three paths of section 11.4 keep their margins on this tree
(``make clock-budget`` on ``rel-11``): macro read data to registers +1.704
ns of setup at ss, macro inputs +0.713 ns of setup at ss and +0.210 ns of
hold at ff, gate enables +0.313 ns of setup at ss (the instruction
memory's fetch select, as in section 11.4) and +0.568 ns of hold at ff. The
macro clock pins stand -139 to +54 ps from the register mean at ss and
-51 to +17 ps at ff by that measure. Its register mean, 3.930 ns at ss, is
0.90 ns above the insertion of the table, since it times the clock with
the constraints' derates and with the ``buf_2`` drive that the
constraints give every input, ``clk`` among them, on a port net of about
470 um to the three cells in the west channel. Measured on the same
layout, one corner a session, the whole 0.898 ns at ss (0.301 ns at ff)
comes from that drive: the ``buf_2`` takes 0.58 ns to drive the port
net's 0.104 pF, and its 0.81 ns slew slows the first trunk cell by
0.32 ns. The derates add nothing to a mean taken midway between early and
late arrival, since the early and late factors cancel; taken late alone
they would add 0.15 ns. The integration notes' measure takes an ideal edge
at the pin.

13 100 MHz speed grade
======================

The 100 MHz speed grade is the same block closed at 10.0 ns. It keeps the
die (2280 x 1520 um), the macros and their positions, the pins, the power
grid, the spare clusters and the clock structure of section 12, so that it
fits the slot of the 83.3 MHz block. The RTL, the constraints and the flow
are those of the 83.3 MHz grade with the core period set to 10.0 ns
(``GRADE=100``). In both grades a scan chain that holds no two free
flops trades its ends for free flops of a neighbour. Four settings of the
flow apply to this grade alone:

* setup repair may spend more area for slack, at a higher effort, and may
  rebuild logic cones;
* the instruction memory's macro taps aim 0.15 ns behind the register
  mean, which gives its read gates and chip select that much more time
  (section 13.2);
* after the repairs on extracted wires, a leaf whose registers read more
  than 0.22 ns of slew at ss is split as at the clock stage (section 12.3)
  and its nets are routed again;
* the clock trunk is routed with the other nets, where the 83.3 MHz grade
  takes its guides from a route of the trunk alone.

The grade has the two levels listed below.

==========================  ==================================================
Level                       Content
==========================  ==================================================
``innsbruck_me-100``        base, laid out at 10.0 ns
``innsbruck_me-100-eco``    change order of section 8, replayed on that base
                            by the change order's script
==========================  ==================================================

The change order keeps the rules that bind it on the 83.3 MHz base. It adds
or moves at most 400 cells, leaves the macros, pins, clock tree and grid as
they are, puts its new flops on existing clock leaves and scan chains, and
is proved equivalent to the changed RTL. The STATUS fix of section 8.1 is
not part of the grade, and STATUS behaves as in the base revision (section
4.3 of Innsbruck-ME interfaces). Port behaviour and the reset latencies of
section 2.2 are counted in clock edges and do not change.

13.1 Clocks and port budgets
----------------------------

Only the functional period of ``clk`` changes. The clocks of both grades
are given below.

=====  =====  ==============  ==============  ====================
Clock  Mode   Period at       Period at       Uncertainty (setup /
              83.3 MHz        100 MHz         hold)
=====  =====  ==============  ==============  ====================
clk    func   12.0 ns         10.0 ns         0.36 / 0.05 ns
rclk   func   50.0 ns         50.0 ns         1.5 / 0.05 ns
clk    shift  40.0 ns         40.0 ns         0.36 / 0.05 ns
rclk   shift  40.0 ns         40.0 ns         1.5 / 0.05 ns
=====  =====  ==============  ==============  ====================

The two clocks stay asynchronous to each other. Paths between them and from
the raw reset pins are bounded by one core period, 10.0 ns. At that period
the bench's 50 ns ``rclk`` is five core periods, and every register-port
edge would fall at one phase of ``clk``. Both levels of the grade are
therefore also run with ``rclk`` at 50.3 ns, which walks through the phases
of ``clk`` in steps of 0.3 ns, as a run of its own beside the locked bench.

The port budgets stay in nanoseconds. The fetch DMA, mode decision and the
host keep their own timing in the chip, and a budget cut with the period
would let such a chip miss at the block's boundary while the block's
sign-off passes. As in the 83.3 MHz grade, the budgets count from the mean
clock arrival at the block's registers, to which the chip balances its tree
(Innsbruck-ME integration notes, section 3). The table below gives each
budget and the time that it leaves inside the block, the period less the
budget and the setup uncertainty, with that time's share of the period.

=================================  =====  =====  ======  ================  ================
Ports                              Clock  Mode   Budget  Inside at         Inside at
                                                 (ns)    83.3 MHz          100 MHz
=================================  =====  =====  ======  ================  ================
``fill_*``                         clk    func   5.4     6.24 ns (52.0%)   4.24 ns (42.4%)
``res_*``                          clk    func   4.8     6.84 ns (57.0%)   4.84 ns (48.4%)
``scan_in``, ``scan_out`` 0 to 7   clk    func   3.0     8.64 ns (72.0%)   6.64 ns (66.4%)
``scan_in``, ``scan_out`` 0 to 7   clk    shift  10.0    29.64 ns (74.1%)  29.64 ns (74.1%)
``reg_*``                          rclk   func   20.0    28.5 ns (57.0%)   28.5 ns (57.0%)
``scan_in``, ``scan_out`` 8        rclk   func   3.0     45.5 ns (91.0%)   45.5 ns (91.0%)
``scan_in``, ``scan_out`` 8        rclk   shift  10.0    28.5 ns (71.3%)   28.5 ns (71.3%)
=================================  =====  =====  ======  ================  ================

Every budget has a minimum of 0 ns. Counted from the ``clk`` pin instead of
the register mean, a fill input with that minimum would reach registers
clocked 0.70 to 1.29 ns after the pin at the fast corner, and hold would
fail. The gates of the fill entries and of the result FIFO latch their
enables from ``fill_valid`` and ``res_ready`` 1.22 and 0.88 ns ahead of the
register mean at the slow corner (``rel-11``). At 10.0 ns those enables
keep about 3.0 and 4.0 ns inside the block, against 5.0 and 6.0 ns at
12.0 ns, less the setup of the gate.

13.2 Path classes at 10.0 ns
----------------------------

Both levels must keep at least +0.10 ns of setup in ``func`` at the slow
corner at 10.0 ns, show no hold violation at the slow or the fast corner in
either mode, and pass the reset assertion check at 10.0 ns.

The margin of each path class at 10.0 ns is derived from the base of
release run ``rel-11`` at 12.0 ns (sections 11.4 and 12.4, and section 4 of
Innsbruck-ME release 1.5 run). A full-cycle path loses 2.0 ns of setup
slack. A path from a macro's read data, which leaves after the falling
edge, loses 1.0 ns, as its half cycle shrinks from 6.0 to 5.0 ns. Hold does not
depend on the period. The figures at 10.0 ns are those expected of the base
before any change for the grade. Where a class has no hold figure of its
own, the worst hold of the base, +0.075 ns at ff, bounds it. For the ports
the table gives the time left inside the block (section 13.1). The classes
and their figures are given below in ns, setup at ss and hold at ff.

===================================  =============  =============  =======  ===================================
Path class                           Setup at       Setup at       Hold     Closed by
                                     12.0 ns        10.0 ns,
                                                    expected
===================================  =============  =============  =======  ===================================
Datapath, register to register       +0.341         -1.66                   synthesis and layout at 10.0 ns
Gate enables                         +0.313         -1.69          +0.568   layout, or the registered fetch
                                                                            gate term of finding PR-6 (RTL)
Macro inputs                         +0.713         -1.29          +0.210   layout
Macro read data to registers         +1.704         +0.70                   margin kept
Reset flops to gate enables          +0.899         -1.10          +0.571   with the gate enables
Reset flops to macro inputs          +1.174         -0.83          +0.506   with the macro inputs
Reset flops to port handshakes       +3.722         +1.72          +0.446   margin kept
Reset synchronizer to data inputs    +4.199         +2.20          +0.360   margin kept
Reset synchronizer to reset terms    +5.109         +3.11          +1.060   margin kept
Fill inputs, time inside             6.24           4.24                    layout
Result outputs, time inside          6.84           4.84                    layout
Change order, wrap into S1 row       about 4.5      about 2.5               placement of the base, prefix
                                     for the wrap   for the wrap            network under about 2.4 ns
Change order, RING_DEPTH read        -0.22 to       1.0 to 2.0              placement of the base
                                     -0.93          lower
===================================  =============  =============  =======  ===================================

The worst register path of ``rel-11`` runs from the vector register file's
read data into lane 1's pair sums, whose gate hangs on the north-west
quarter's tap (section 4 of Innsbruck-ME release 1.5 run). That layout had
to meet 12.0 ns only, and synthesis and layout at 10.0 ns must find the
1.66 ns that the path lacks. Because the SAD pipeline already takes the
seven cycles that the architecture allows (section 6), a path that layout
leaves short is restructured within its stage and gains no stage. The
worst gate enable is the fetch select of the instruction memory's port 1
(section 11.4). If layout leaves it short, the fetch gate takes the
registered term that finding PR-6 of the design review provides, at a cost
of at most 0.4 mW. The macro inputs are launched by registers near the
register mean and lose the full 2.0 ns.

The reset classes that fail are subsets of the gate-enable and macro-input
endpoints and close with them. The synchronized reset net keeps +2.20 ns
and is left as it is. On the change order of ``rel-11`` the reset check
read +0.871 ns at ss, which gives about -1.13 ns at 10.0 ns.

The wrap and the RING_DEPTH read exist only in the change order's netlist,
and once the base is frozen the change order has its 400 cells to mend
them. The base's placement must therefore give both their margin, for
example by placing ``me_ref_addr``, ``me_regs`` and the core's issue stage
together (section 5 of Innsbruck-ME die steps, release 1.1). The row
reaches the wrap from the core's issue stage. In run ``sr-eco-1`` the
wrap's ripple borrow took 4.8 ns at ss and missed by 0.30 ns at 12.0 ns
(section 2 of Innsbruck-ME release 1.4 run). The wrap therefore had about
4.5 ns.
At 10.0 ns it has about 2.5 ns, and the prefix network must take under
about 2.4 ns at ss to leave the target of +0.10 ns.

The register read merges RING_DEPTH into the load path of the data
memory's port 1. On the 2280 um die the change order closed with
+0.047 ns in the flow, and on the narrower bases of the die steps the load
path through the new read gates missed by 0.22 to 0.93 ns (section 4 of
Innsbruck-ME die steps, release 1.1). At 10.0 ns the memory's read data
loses 1.0 ns on this path and the RING_DEPTH flops lose 2.0 ns.

13.3 Throughput
---------------

The cycle counts of section 7 hold at both grades. They would change only
if the grade's RTL added a pipeline stage. The grade closed in layout with
no RTL change, so no cycle is added; a later change that adds one is
entered here with its cost. The SAD pipeline cannot take one (section 6). The limit stays 1,100 cycles
between result words. The table below gives the cycles of one block and
its search time at both grades, the cycles times the period. The rows of
every revision have each block loaded in time (section 7), and those of
the change order are the longest intervals of section 8.

====================================  ==========  ===========  ===========
Search                                Cycles      At 83.3      At 100
                                                  MHz (us)     MHz (us)
====================================  ==========  ===========  ===========
Derived in section 7                  about 681   about 8.17   about 6.81
Every revision, PARAM1 set            677         8.12         6.77
Every revision, PARAM1 at 0           676         8.11         6.76
Change order, depth 60, longest       747         8.96         7.47
Change order, depth 32, longest       906         10.87        9.06
Limit                                 1,100       13.20        11.00
====================================  ==========  ===========  ===========

The bench's ``workload`` run of twelve blocks takes 117,120 ns at 12.0 ns
and 97,600 ns at 10.0 ns.

13.4 Clock structure and skew
-----------------------------

The grade keeps the clock structure of section 12, with its trunk, taps,
gates, matched stages and trims, and the port-register step of section
11.4 with its thresholds of 60 and 20 ps. None of them depends on the
period, and the figures of section 12.4 are expected again, within what a
new placement moves the leaves and trims. The table below sets the limits
of both grades beside the figures of the base in ``rel-11``.

========================================  ============  ============  ==================
Figure                                    Limit at      Limit at      ``rel-11``, base
                                          83.3 MHz      100 MHz
========================================  ============  ============  ==================
Port-register skew, both corners          240 ps        200 ps        159.1 ps at ss,
                                          (2.00%)       (2.00%)       56.8 ps at ff
Macro clock pins from the register mean   360 ps (3%)   300 ps (3%)   -139 to +54 ps
                                                                      at ss
Mean register insertion at ss             3.5 ns        3.5 ns        3.03 ns
``clk`` buffers and inverters             1,000         1,000         970
========================================  ============  ============  ==================

The port-register window shrinks with the period from 240 to 200 ps, while
the skew is a figure of the tree in picoseconds. The base of ``rel-11``
reads 159.1 ps at ss, 1.59% of 10.0 ns, which leaves 41 ps for the change
order's eight flops. The change order has moved the figure by 3.4 ps in
release 1.3, by 7.6 to 7.8 ps in release 1.4 and by -10.3 ps in ``rel-11``.
The room is about four times its largest shift. The macro clock pins of
``rel-11`` stand within 1.4% of 10.0 ns of the register mean, and a late
pin takes its lateness from the half cycle of section 13.2.

The gate clock pins stand 1.08 ns ahead of the register mean at ss on
average and up to 1.44 ns (``rel-11``, 1.95 against 3.03 ns). A gate
enable has that much less of the cycle than a register path, 11 to 14% of
the period at 10.0 ns. Timing at placement takes ideal clocks and leaves
this lead out. The fetch select, expected at -1.69 ns after routing, then
reads about -0.6 ns, and the class from the reset flops to the gate enables
reads about zero. Trials of the grade are therefore timed with the arrivals
of the scripted clock stage on estimated wires.

The leaves are the part of the structure that follows the placement, and
the vector register file's 64 gated quarters of 32 flops decide their
count. Their median half-perimeter was 459 um on the 83.3 MHz base of
release 1.6 and 959 um at 10.0 ns (trial T3), where their leaves took 531
buffers instead of 308. Splitting the spread gates by region gave more
buffers, not fewer (803 against 777 from the tree builder on the placement
of run ``rel-18``), since each copy takes a leaf level of its own, and
holding the register file in a region laid it out by bit (797). With the
core's stall and the EBREAK's wait (sections 4.1 and 6), the mean
half-perimeter of the register file's gated nets of 16 to 40 flops is 559 um on the 83.3 MHz base and 1,115 um
on the 100 MHz base (runs ``rel-30`` and ``rel-31``), and the network holds
942 and 1,182 buffers and inverters. The limit is met at 83.3 MHz and
stays open at 100 MHz (``runs/ebreak-mend.rst``).

13.5 Power
----------

The workload runs the same cycles at 10.0 ns, so every part of the power
that is charged per clock edge rises by the ratio of the periods, 1.2. The
54 mW that the limits add to the macros for the drop analysis does not
scale with the frequency. The table below takes the figures of the base in
``rel-11`` (typical corner) to 10.0 ns.

=====================  ============  ============
Part                   12.0 ns       10.0 ns,
                       (``rel-11``)  expected
=====================  ============  ============
Macros, added          54.00 mW      54.00 mW
Macros, Liberty        10.74 mW      12.89 mW
Clock network          8.07 mW       9.68 mW
Registers              10.27 mW      12.32 mW
Other logic            17.65 mW      21.18 mW
Total                  100.72 mW     about 110.1 mW
=====================  ============  ============

The target stays at most 118.0 mW of workload power at the typical corner
on both levels, about 8 mW above the expected figure. Cells that layout
adds to meet 10.0 ns are not in this estimate. The static drop of
``rel-11``, 0.27% per rail, rises with the total to about 0.3%, against
the limit of 3%.

13.6 Results
------------

Release run ``rel-14`` built both levels of the grade from the RTL of
release 1.5, and run ``rel-31`` from the RTL with the core's stall behind a
held S1 read and the EBREAK's wait (sections 4.1 and 6). Against the
expectations of this section:

=====================================  ==================  ==================  ==================
Figure                                 Expected            ``rel-14``, base /  ``rel-31``, base /
                                                           change order        change order
=====================================  ==================  ==================  ==================
Setup, func, ss                        at least +0.10 ns   +0.232 / +0.155 ns  +0.144 / +0.144 ns
Hold, ff                               no violation        +0.071 / +0.071 ns  +0.125 / +0.125 ns
Reset assertion check, ss setup        positive            +0.527 / +0.510 ns  +0.660 / +0.607 ns
Port-register skew, ss                 within 200 ps       158.5 / 159.3 ps    180.2 / 166.7 ps
``clk`` buffers and inverters          at most 1,000       1,208 / 1,208       1,182 / 1,182
Workload power, typical                about 110.1 mW      110.35 / 110.59 mW  111.49 / 111.80 mW
Cycles of one block, PARAM1 set        677                 677 / 677           677 / 677
=====================================  ==================  ==================  ==================

In ``rel-14`` every path class met its budget with no RTL change (section
13.3). With the core's stall, the gate enables of the instruction memory
are a binding class: their paths run from the core's forwarding registers
through the branch and fetch-row compare logic, 8.7 ns at ss, and the
memory's taps aim 0.28 ns behind the register mean. The bank taps aim
0.15 ns behind it, since the mean rises after the taps are trimmed. On the
routed base of ``rel-31`` every macro clock pin lies within 3% of the
period (300 ps) of the register mean at ss, the worst bank 3's port 0 at
-170.6 ps, and the instruction memory's port 1 at +144.2 ps. The change
order frees base cells on its short paths for sizing, and the repair on
extracted wires aims at +0.12 ns in this grade (``runs/ebreak-mend.rst``).
Both levels give SIGNOFF OPEN in ``rel-31``, the die-area goal alone open.
The buffer count stays open (section 13.4). The pins are those of the 83.3 MHz base, placed from a
table of its pins (``flow/pins.tcl``, written by ``make pin-table``) and
compared by ``make pin-check``; the pin placer alone orders them by the
netlist, which differs between the grades.
