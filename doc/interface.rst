.. ===========================================================================
.. interface.rst : Innsbruck-ME ports, registers and transfer rules
.. ===========================================================================

=========================
Innsbruck-ME interfaces
=========================

1 Ports
=======

The block's ports are listed below by interface. Inputs are sampled and
outputs change at the rising edge of the clock named.

================  =========  =====  =====  ===============================================
Port              Width      Dir    Clock  Use
================  =========  =====  =====  ===============================================
clk               1          in            core clock, 12.0 ns
rst_n             1          in            core-domain reset, active low
rclk              1          in            register-port clock, 50.0 ns
rrst_n            1          in            register-port reset, active low
fill_valid        1          in     clk    fill word offered
fill_ready        1          out    clk    fill buffer has room
fill_addr         12         in     clk    fill word address
fill_data         32         in     clk    fill word
res_valid         1          out    clk    result word offered
res_ready         1          in     clk    mode decision takes the word
res_data          32         out    clk    result word
reg_req           1          in     rclk   register request, four-phase
reg_write         1          in     rclk   1 for a write
reg_addr          8          in     rclk   register byte offset
reg_wdata         32         in     rclk   write data
reg_ack           1          out    rclk   acknowledge
reg_rdata         32         out    rclk   read data, valid while reg_ack is 1
scan_in           9          in     clk,   chain inputs; chain 8 is on rclk
                                    rclk
scan_out          9          out    clk,   chain outputs
                                    rclk
scan_en           1          in            scan shift enable
test_mode         1          in            test mode, changed only in reset
================  =========  =====  =====  ===============================================

2 Fill port
===========

2.1 Transfer
------------

A word is transferred at a rising edge of ``clk`` where ``fill_valid`` and
``fill_ready`` are both 1. The DMA holds ``fill_addr`` and ``fill_data``
stable while ``fill_valid`` is 1 and ``fill_ready`` is 0. The block takes
each word into a two-entry buffer beside the pins. ``fill_ready`` is driven
by a flop that is loaded at every edge with whether the buffer then holds
at most one word. It falls at the edge at which the buffer fills, so no word
is taken without room, and rises at the edge at which a word leaves a full
buffer. It is 0 during a core reset, from one edge before the buffer is
cleared, as section 7 gives. At most one buffered word is written to
memory per cycle, so the port sustains one word per cycle unless a memory
defers the write.

2.2 Address map
---------------

Fill addresses are word addresses. The map is given in the table below.

==============  =====================  ================================================
fill_addr       Memory                 Word
==============  =====================  ================================================
0x000 to 0x7FF  reference              bank ``fill_addr[2:0]``, row ``fill_addr[10:3]``
0x800 to 0x9FF  data memory            ``fill_addr[8:0]``
0xA00 to 0xBFF  instruction memory     ``fill_addr[8:0]``
0xC00 to 0xFFF  none                   accepted and discarded
==============  =====================  ================================================

The eight words of one reference row therefore go to the eight banks, and
pixel ``p`` of row ``r`` is byte ``p mod 4`` of fill address
``8r + p / 4``. Data memory word ``w`` is the core's byte address ``4w``.

2.3 Ordering against the program
--------------------------------

Fill words are written in the order accepted. When a fill write meets a read
of the same row, the read returns the old row and the write follows in the
next cycle with priority, as the specification's section 3.1 states. The
port gives no completion signal. A word is in memory at most three cycles
after its transfer unless a store holds data memory port 0, so the DMA
signals the program through a register (for example PARAM0) after its last
word.

3 Result port
=============

A word is transferred at a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both 1. ``res_valid`` and ``res_data`` come from flops.
``res_data`` is held while ``res_valid`` is 1 and ``res_ready`` is 0. Words
leave in the order that ``me.out`` pushed them. ``res_valid`` is 0 during a
core reset, from one edge before the FIFO is cleared (section 7), and words
in the FIFO are lost. With ``res_ready`` held at 0 the
FIFO fills after four words and ``me.out`` then stalls the core.

The search program sends the best word of each block (section 5 of the
specification): cost in bits 31:16, ``dy`` in bits 15:8 and ``dx`` in bits
7:0, both signed.

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase handshake on ``rclk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` and holds them.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``.

The host raises ``reg_req`` again only after ``reg_ack`` is 0. The request
level that crosses to the core falls at the ``rclk`` edge at which
``reg_ack`` rises, so a core reset while ``reg_ack`` is 1 finds no request
pending when it ends. An access
takes about ten ``rclk`` cycles. The block takes a new request only while
``reg_ack`` and its synchronized copy of the core's acknowledge are both 0,
so a stale acknowledge from before either reset is never taken for a new
one. The
request's fields are captured in ``rclk`` flops without reset when the
request is taken and are held until the next request is taken.

4.2 Reset during an access
--------------------------

The outcome of a reset of one domain at each phase is given below. "Before
the core acts" means before the core domain has performed the access.

+-----------------------------+--------------------------------------------+-------------------------------------------+
| Phase when the reset begins | Core reset (``rst_n``)                     | Register-port reset (``rrst_n``)          |
+=============================+============================================+===========================================+
| 1, before the core acts     | the access is performed after the reset    | the request is dropped; a request already |
|                             | ends, and ``reg_ack`` rises then           | in the core's synchronizer can still be   |
|                             |                                            | performed; ``reg_ack`` stays 0            |
+-----------------------------+--------------------------------------------+-------------------------------------------+
| 1, after the core acts and  | a write may be lost (cleared by the reset) | the access has been performed;            |
| before ``reg_ack`` rises    | or performed again after it; a read may    | ``reg_ack`` stays 0                       |
|                             | return the value from before the reset,    |                                           |
|                             | from after it, or a mix of their bits; the |                                           |
|                             | host reads the register back to check      |                                           |
+-----------------------------+--------------------------------------------+-------------------------------------------+
| 2, ``reg_ack`` is 1         | ``reg_ack`` and ``reg_rdata`` hold until   | ``reg_ack`` falls at once; the access has |
|                             | ``reg_req`` falls; a write is then cleared | been performed                            |
|                             | by the reset if its register resets        |                                           |
+-----------------------------+--------------------------------------------+-------------------------------------------+
| 3 and 4                     | the handshake completes normally           | ``reg_ack`` falls at once                 |
+-----------------------------+--------------------------------------------+-------------------------------------------+

After either reset the host starts its next access with ``reg_req`` low,
and repeats any access whose ``reg_ack`` it has not seen.

4.3 Registers
-------------

The registers are in the core domain and are listed below. Offsets not
listed read 0 and ignore writes.

======  ==========  ======  =====  =========================================================
Offset  Name        Access  Reset  Fields
======  ==========  ======  =====  =========================================================
0x00    CTRL        RW      0      bit 0 RUN: writing 1 starts the core at address 0 with
                                   its pipelines empty; writing 0 halts it. EBREAK clears it
0x04    STATUS      RO      0x4    bit 0 RUNNING, bit 1 HALTED (by EBREAK, cleared when RUN
                                   is written 1), bit 2 RESULTS_EMPTY (result FIFO empty),
                                   bits 6:4 result FIFO level (0 to 4)
0x08    PARAM0      RW      0      mailbox word, loaded by the program at 0x1008
0x0C    PARAM1      RW      0      mailbox word, loaded by the program at 0x100C
0x10    BLOCKS      RO      0      result words accepted on the result port since the core
                                   reset, modulo 2^32; a word counts one cycle after its
                                   transfer
0x14    RING_DEPTH  RW      0      change order: bits 7:0 window depth of the reference
                                   read row (section 4.4); the base revision reads 0 and
                                   ignores writes
======  ==========  ======  =====  =========================================================

Bits that no field names read 0 and ignore writes.

The program reads the same registers with loads at byte address
``0x1000 + offset``. It cannot write them.

The core domain performs each register access in one core cycle. A read
returns the register as it stands in that cycle, and a write takes effect
at the end of it.

RUNNING differs between the revisions. With the STATUS fix, which both
revisions of release 1.2 carry as a metal-only change, RUNNING reads 1 in
every core cycle in which RUN is 1 and HALTED is 0. Without it (the base
and the change order as released in 1.1), RUNNING also falls while an
EBREAK drains, so STATUS shows neither RUNNING nor HALTED for two core
cycles. An EBREAK waits in EX while an older ``me.sad`` is in the SAD
pipeline or its commit is in the tracker, as ``me.best`` does. The table
below gives the bits in each cycle of a halt, counted from the cycle in
which EBREAK leaves EX, the last of its cycles in EX.

=========================  ========  =================  ================  ======
Core cycle                 CTRL.RUN  RUNNING, with fix  RUNNING, without  HALTED
=========================  ========  =================  ================  ======
0, EBREAK leaves EX        1         1                  1                 0
1, EBREAK in MEM           1         1                  0                 0
2, EBREAK in WB            1         1                  0                 0
3 and later                0         0                  0                 1
=========================  ========  =================  ================  ======

By cycle 1 every instruction before the EBREAK has made its stores and
result-FIFO pushes, every ``me.sad`` before it has accumulated its row and
made its commit, and no later instruction executes. With the fix, a host
that has set RUN sees RUNNING until the cycle in which HALTED rises, and the
two bits never read 0 together between the start and the halt. Without it,
a host that reads both bits as 0 after setting RUN can conclude that the
program has ended, and its next read of STATUS shows HALTED as 1, because
an access lasts far longer than two core cycles.

A host write of CTRL performed in cycle 2 is ignored, because EBREAK
clears RUN and sets HALTED in that cycle, so RUN and HALTED are never 1
together. A write of 0 in cycle 0 or earlier stops the core before the
EBREAK leaves EX, and HALTED stays 0. A write of 0 in cycle 1 clears RUN,
but the EBREAK has passed into WB and still completes, so STATUS reads
neither bit in cycle 2 and HALTED from cycle 3. A write of 1 while RUN is 1
changes nothing, so in cycle 0 or 1 it leaves the halt to complete.

A host write that clears RUN also clears RUNNING from the next core cycle
on, in every revision, and leaves HALTED as it was. Both bits read 0 after
a core reset and after the host has stopped a running program. A register
port reset changes neither bit.

When the host clears RUN while the core is stalled on ``me.out`` because
the result FIFO is full, the stalled ``me.out`` is discarded and pushes no
word. The words already in the FIFO stay there and leave on the result port
as ``res_ready`` allows. Until then STATUS reads RUNNING 0, HALTED 0,
RESULTS_EMPTY 0 and the FIFO level, and BLOCKS counts each word as it
leaves. A later write of 1 to RUN does not empty the FIFO.

4.4 Window depth
----------------

RING_DEPTH is added by the change order. In the base revision offset 0x14
reads 0 and ignores writes.

The register holds a row count ``D`` that turns the first ``D`` rows of the
reference memory into a ring. ``me.sad`` forms ``s = (rs1 + row) mod 256`` as
in the base revision and reads row ``s - D`` when ``s`` is not below ``D``,
else row ``s``. The row is reduced at most once. With ``D`` at 0 every row is
read unchanged, so 0 turns the wrap off. The legal depths are 0 and 32 to
240, the program keeps ``rs1`` below ``D``, and the host writes RING_DEPTH
only after it has read CTRL.RUN as 0 or STATUS.HALTED as 1. Under these
rules the row read is ``(rs1 + row) mod D``. The fill collision rules of
section 6 apply to the row that is read after the wrap.

A write is stored exactly when a read of CTRL performed in the same core
cycle would return RUN as 0. A write performed in cycle 2 of the EBREAK
table in section 4.3, in which EBREAK clears RUN, is therefore ignored,
and one performed in cycle 3 or later is stored. The host cannot tell from
the port in which core cycle its write is performed, because the request
crosses from ``rclk``, so it waits for one of the two reads named above.

The outcome of every access and value is given below.

+--------------------------------------------+------------------------------------------------------------+
| Case                                       | Outcome                                                    |
+============================================+============================================================+
| Read at offset 0x14                        | bits 7:0 hold ``D``, bits 31:8 read 0                      |
+--------------------------------------------+------------------------------------------------------------+
| Load from byte address 0x1014              | the same word as a read at offset 0x14                     |
+--------------------------------------------+------------------------------------------------------------+
| Write at offset 0x14 while CTRL.RUN is 0   | bits 7:0 of the data are stored and bits 31:8 are ignored; |
|                                            | every ``me.sad`` after RUN is next set uses the new depth  |
+--------------------------------------------+------------------------------------------------------------+
| Write at offset 0x14 while CTRL.RUN is 1   | ignored, also in the cycle in which EBREAK clears RUN      |
|                                            | (cycle 2 in section 4.3). The register and the running     |
|                                            | search are unchanged                                       |
+--------------------------------------------+------------------------------------------------------------+
| Write at offsets 0x15 to 0x17, store to    | ignored, as for every unaligned offset and every store to  |
| 0x1014                                     | the register block                                         |
+--------------------------------------------+------------------------------------------------------------+
| ``D`` from 1 to 31 or from 241 to 255      | stored as written; the row read is ``s - D`` when ``s`` is |
|                                            | not below ``D``, else ``s``, so with ``s`` at ``2D`` or    |
|                                            | above the row read is still ``D`` or above                 |
+--------------------------------------------+------------------------------------------------------------+
| ``rs1`` at or above ``D``                  | the same rule; ``s`` is formed modulo 256 before the wrap  |
+--------------------------------------------+------------------------------------------------------------+
| ``D`` is 0                                 | row ``s``, as in the base revision                         |
+--------------------------------------------+------------------------------------------------------------+
| Core reset (``rst_n``)                     | cleared to 0                                               |
+--------------------------------------------+------------------------------------------------------------+
| Register-port reset (``rrst_n``)           | kept                                                       |
+--------------------------------------------+------------------------------------------------------------+

In ring mode the fetch DMA writes frame row ``f`` of the search area into
ring row ``f mod D``, at fill addresses ``8 (f mod D)`` to
``8 (f mod D) + 7``. It must write only rows that the running search does
not read. While a block is searched in the 32 rows of its window, the DMA
can therefore stream up to ``D - 32`` further rows, so a depth of 48 or more
lets it load the next block's sixteen new rows during the search. At a depth
of 32 the next rows can be written only after ``me.best``. A fill write into
a row that the search reads breaks no port rule, but the search then reads
whichever data the collision rules of section 6 give.

5 Search program interface
==========================

The search program in ``sw/`` processes blocks numbered from 0. Block ``n``
uses reference window ``n mod 8`` (rows ``32 (n mod 8)`` to
``32 (n mod 8) + 31``) and the current block at data memory words
``64 (n mod 2)`` to ``64 (n mod 2) + 63``, row ``r`` in words ``4r`` to
``4r + 3``. The program waits until PARAM0, the count of blocks whose data
is loaded, exceeds ``n``. When PARAM1 is not 0 the program executes EBREAK
after block ``PARAM1 - 1``.

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

+----------------------------------------------+--------------------------------------------------------------+
| Case                                         | Outcome                                                      |
+==============================================+==============================================================+
| Fill write and ``me.sad`` read, same row     | read first with the old row; write next cycle with priority; |
|                                              | a read of that row in that cycle waits one cycle             |
+----------------------------------------------+--------------------------------------------------------------+
| As above with RING_DEPTH not 0 (change       | as above, where the read's row is the row after the wrap of  |
| order)                                       | section 4.4                                                  |
+----------------------------------------------+--------------------------------------------------------------+
| Fill write and fetch, same word              | as above, the fetch waits                                    |
+----------------------------------------------+--------------------------------------------------------------+
| Fill write and load or ``me.vld``, same word | as above, the load waits                                     |
+----------------------------------------------+--------------------------------------------------------------+
| Fill write and store or ``me.vld`` on data   | the core wins; the fill word waits in the buffer             |
| memory port 0                                |                                                              |
+----------------------------------------------+--------------------------------------------------------------+
| Both VRF write ports, one register           | ``me.vld`` writes two different quarters, so they never      |
|                                              | meet on one quarter                                          |
+----------------------------------------------+--------------------------------------------------------------+
| ``me.vget`` after ``me.vld`` of its register | ``me.vget`` waits for the write                              |
+----------------------------------------------+--------------------------------------------------------------+
| ``me.sad`` after ``me.vld`` of its vector    | the ``me.sad`` uses the new value                            |
| register                                     |                                                              |
+----------------------------------------------+--------------------------------------------------------------+
| ``me.vld`` after ``me.sad`` of its vector    | the ``me.sad`` uses the old value, also when its row read    |
| register                                     | waits (specification section 3.1)                            |
+----------------------------------------------+--------------------------------------------------------------+
| ``me.out`` with the result FIFO full         | the core stalls until a word leaves                          |
+----------------------------------------------+--------------------------------------------------------------+
| ``me.best`` with SAD operations in flight    | the core stalls until the pipeline and tracker are empty     |
+----------------------------------------------+--------------------------------------------------------------+
| Core reset with fill words buffered          | the words are discarded; the DMA sends them again            |
+----------------------------------------------+--------------------------------------------------------------+
| Core reset with result words in the FIFO     | the words are lost                                           |
+----------------------------------------------+--------------------------------------------------------------+
| Register access and a core reset             | see section 4.2                                              |
+----------------------------------------------+--------------------------------------------------------------+

7 Core reset at the ports
=========================

The core synchronizer takes ``rst_n`` at each rising edge of ``clk``. The
table below counts edges from the first at which ``rst_n`` is sampled low
(edge 1) and gives what the ports and the memories do at each.

==========  ===========================================================================
Edge        At the ports and memories
==========  ===========================================================================
1 and 2     normal operation. Transfers, fetches, loads, stores, reference reads and
            fill writes go on.
3           normal operation. ``fill_ready`` and ``res_valid`` are loaded with 0, so a
            transfer at edge 3 is the last one. A fill word taken at edge 3 is held
            in the buffer and can still be written at edge 4. A result word taken at
            edge 3 has left the FIFO.
4           the rest of the core domain takes its reset. A memory access whose select
            was set before edge 4 is performed whole at edge 4, and a write either
            completes whole there or was never started. After edge 4 no chip select
            is active and the fill buffer and the result FIFO are empty.
5 and on    no access and no transfer while ``rst_n`` stays low.
==========  ===========================================================================

At power-up the flops start unknown, so ``fill_ready`` and ``res_valid`` are
known only from edge 3, and the DMA and mode decision ignore them until then.

Memory contents and the vector register file are never changed by the reset
itself. Words in the fill buffer at edge 4 are lost. The port gives no
completion signal, and PARAM0 is cleared by the reset, so after a core reset
the DMA sends again every word of the load that was under way. After ``rst_n`` rises, counted the
same way from the first edge at which it is sampled high, ``fill_ready``
rises at edge 3 and a word offered then is taken at edge 4, the first edge
at which the buffer runs again. The core starts only when the host sets
RUN. A register request that is pending through the reset is performed at
the sixth edge after the release at the earliest, because the core's
request synchronizer is held clear until the third.

8 Test sessions
===============

``test_mode`` changes only in reset. To enter test mode both ``rst_n`` and
``rrst_n`` are held low for three cycles of ``clk`` and of ``rclk`` with
``test_mode`` and ``scan_en`` at 0, and ``test_mode`` then rises. To leave
it both resets are held low with ``scan_en`` at 0 for three cycles of each
clock, and ``test_mode`` then falls. The resets may be released once
``test_mode`` is 0. Leaving with ``scan_en`` at 1 is not allowed, because a
chip-select flop that holds a shifted 1 then writes its memory when
``test_mode`` falls.
