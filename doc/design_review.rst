.. ===========================================================================
.. design_review.rst : findings against the plan and their coverage
.. ===========================================================================

========================
Innsbruck-ME plan review
========================

1 Findings
==========

The plan was reviewed before design work by reviews that had no part in it
and worked concrete cases through it. A second reading of the plan against
the requirements added the cases R2-1 to R2-4, and the project's own
netlist simulations found P-1 and P-2. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their ``+test=`` argument.

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
DR-1   serious   A fill word meeting a read of its row lowered      Two-entry buffer at the fill pins;              bench ``backpressure`` and ``collide``;
                 ``fill_ready`` in the same cycle: 0.84 ns for a    ``fill_ready`` from its occupancy flop;         placed timing shows
                 1 mm round trip and a compare                      collision checks act on the buffer head         ``fill_ready`` driven by a flop
DR-2   serious   A static block leaves best cost 0, so every        ``me.best`` restores 0xFFFF; lowest lane wins   bench ``tracker``
                 later block reports cost 0 at (0,0)                a tie within one commit
DR-3   serious   Core reset during a register read cleared the      ``reg_ack`` and ``reg_rdata`` are ``rclk``      bench ``regreset``
                 read data while the host still sampled it          flops held until ``reg_req`` falls; core read
                                                                    data has no reset
DR-4   serious   Reset spread across clock leaves tore SRAM         Only selects and valid flags reset; buffered    bench ``reset``
                 writes and result words                            fill words are discarded by a core reset
DR-5   serious   The change order compared the unwrapped row, so    The collision check compares the wrapped row    change-order bench ``ring_collide``
                 a fill write met a read of ring row 2 unseen
DR-6   serious   Ring arithmetic lost the carry at depth 250        Legal depths 0 and 32 to 240, ``rs1`` below     change-order bench ``ring_rows`` (depths
                                                                    the depth, written only while halted            32 and 240 across the wrap)
DR-7   serious   ``cells = 76000`` lets 114,000 cells pass the      Not adopted. The locked ceiling, since set to   first synthesis record in ``runs/``;
                 size check                                         56,000, is twice the planned 28,000 cells;      sign-off ``size`` (27,522 cells)
                                                                    size is held by ``LANES``, chosen at the
                                                                    first synthesis
DR-8   serious   The 46% outline cannot hold a north row of four    Adopted as a miss. The plan's arrangement with  outline and die-step records in ``runs/``;
                 macros with the keep-out                           paired gaps stands on the smallest die that     die-area goal in the sign-off pending list
                                                                    closed; a lowered or turned bank 7 and the
                                                                    memories-north arrangement derive larger dies
                                                                    (specification section 10.3)
DR-9   minor     A per-pass vector base cost 7 cycles of loop       ``rs2`` carries ``dy`` only; the tracker forms  bench ``workload`` (``search_cycles``)
                 control per vertical offset                        ``dx``
DR-10  minor     A polling loop deferred a program load forever     Reads select only when they read; a deferred    bench ``collide`` (fill into
                                                                    write has priority next cycle                   instruction memory while polling)
DR-11  minor     ``reg_rdata`` from core flops had no path on       As DR-3                                         sign-off ``constrained``
                 its clock
DR-12  minor     Crossings not in the limits                        Not adopted. Crossing entries follow the        sign-off ``crossings``
                                                                    implementation and stand in the project's
                                                                    configuration
DR-13  minor     Chip selects shifted in during scan could write    Selects held off while ``test_mode`` is 1;      scan shift simulation (``make
                 a row when ``test_mode`` falls                     ``test_mode`` changes only in reset             scan-shift``)
DR-14  minor     No room reserved for the change order beside the   A 40 x 40 um low-density area in the middle of  change-order runs ``rel-1-eco`` (249 cells
                 read address                                       the datapath beside ``me_ref_addr``; the        added, 18 moved) and release 1.1
                                                                    placer puts ``me_regs`` about 900 um away, so
                                                                    the new register read gates stand beside it
DR-15  minor     Straps cut by the keep-out reach no feed; macro    Feed points listed strap by strap; added macro  sign-off ``ir``
                 power is added to Liberty power                    power kept as a harsher assumption
DR-16  minor     The data memory's read ports cannot face the VRF   R0, both words captured next to its pins        trial placement record in ``runs/``
R2-1   serious   ``rst_n`` asserted asynchronously clears a chip    The core reset is synchronized on assertion     bench ``reset``; sign-off recovery
                 select inside the macro's setup window             as well as release, so selects fall on a        and removal timing from the synchronizer
                                                                    ``clk`` edge
R2-2   serious   Clearing RUN mid-search kept the aborted best      RUN at 0 holds the SAD pipeline and tracker     bench ``restart``
                 cost, so the next block reported its vector        empty with best cost 0xFFFF
R2-3   serious   A write acknowledged by the core but not yet by    The request level drops when ``reg_ack``        bench ``regreset``
                 ``reg_ack`` was repeated after a core reset        rises; the host checks a write interrupted
                                                                    before ``reg_ack``
R2-4   serious   A register-port reset cleared captured address     Captured fields are ``rclk`` flops without      bench ``regreset``
                 and data while the core still used them            reset, loaded only when a request is taken
P-1    serious   At power-up ``rst_n`` released before the          Power-up rule: both resets stay low together    reset simulation from unknown state
                 register port's reset has cleared its request      for three ``rclk`` cycles; a later reset of     (``make reset-x``) releases them together
                 level lets the core act on an unknown request      one domain alone needs no such care
                 (found by the netlist simulation from X)
P-2    minor     Shifting with both resets low holds every flop     Scan session releases the resets after          scan shift simulation (``make
                 with a clear, since test mode bypasses the         ``test_mode`` rises and asserts them again      scan-shift``)
                 synchronizers (found by the scan shift             before it falls
                 simulation)
=====  ========  =================================================  ==============================================  ==========================================

2 Change order
==============

The change order was reviewed before its RTL by a review that had only the
requirements and the specification, and worked cases through them. Its
findings are given below in the same form.

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
CO-1   serious   The subtract and select after ``s1_addr`` add      Adopted after the first change-order layout     sign-off ``slack`` of the change-order
                 about 2.4 to 3.6 ns to the bank address and to     missed setup by 23 ps on that path: the wrap    revision
                 the collision compare, ``sad_hold`` and the core   moved to the input of the S1 row register in
                 stall, which had about 1.7 ns of routed slack      ``me_ref_addr``, whose issue path has slack
CO-2   minor     The reset of RING_DEPTH was not stated; an         Cleared by the core reset, kept by the          change-order bench ``ring_regs``; reset
                 unknown depth wraps every row of a base program    register-port reset                             simulation of the revision's netlist
CO-3   minor     A depth written while a search runs mixes rows     Writes are ignored while CTRL.RUN is 1          change-order bench ``ring_regs``
                 of two windows in one block
CO-4   minor     No rule says which ring rows the DMA may write;    Interface states the DMA's rule: only rows the  change-order bench ``ring_stream`` (depth
                 at depth 32 the next window lands on rows in use   running search does not read, so the next       60, next rows streamed during the search)
                                                                    rows load during a search from depth 48
CO-5   minor     ``rs1`` below the depth is stricter than the       Not adopted. The program wraps its base in      change-order bench ``ring_stream``
                 hardware needs and costs loop cycles               software; the cost is measured                  (``search_cycles`` 747)
CO-6   minor     Depths outside the legal set and ``rs1`` at or     Stored as written; one subtraction when the     change-order bench ``ring_regs`` and
                 above the depth had no stated outcome              row is not below the depth                      ``ring_rows``
CO-7   minor     The new flops' clock leaf and scan chain were      The change-order stage hangs them on the        change-order own check (``make
                 not named; a gated leaf never clocks them          nearest ungated ``clk`` leaf and stitches them  eco-check``) and the revision's scan
                                                                    into the nearest ``clk`` chain                  shift simulation
=====  ========  =================================================  ==============================================  ==========================================

3 Memories-north arrangement
============================

Release 1.1 looked for a smaller die. The arrangement with the smallest
derived die, the memories in the north row with three banks turned in the
band (specification section 10.4), changes the plan's floorplan, so it was
reviewed before layout by a review that had only the requirements and the
specification. Its findings are given below in the same form. The
arrangement was rejected, and the plan's arrangement was stepped down
instead (specification section 10.3).

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
FP-1   serious   A turned bank's met3 ring sides lie under its      Not built; the arrangement was rejected         not laid out
                 own met4 obstruction, so the stacked vias to met5
                 that the grid needs are dropped or illegal
FP-2   serious   Loads use the data memory's port 1, whose read     Specification section 10.4 corrected; the       global route of ``s11_q1485`` and
                 data lies on the north edge, 1.2 to 1.6 mm of      second trial put the data memory west of the    ``s11_q2_1485``
                 wire from the datapath in the north row; the       instruction memory with a 40 um gap
                 section said port 0
FP-3   serious   The channel above banks 5 and 7 carries the data   Derivation counts a port channel for each       ``flow/derive_outline.py`` (2295 um);
                 memory's first port, its second port's data and    facing port: the die grows to 2295 x 1530 um,   global route of ``s11_q1485`` (751 nets
                 bank 7's read data: at least 108 nets on 97 met3   larger than the plan's                          across 378 tracks) and ``s11_q2_1485``
                 tracks; bank 7 reads into bank 5's write port                                                      (667 across 372)
                 across 40 um
FP-4   minor     The die rests on the density bound alone; the      The step runs of the plan's arrangement set     step runs ``s11_p*`` in ``runs/``
                 track share at 2228 um lies between dies that      the die, not the derivation
                 closed and that did not
FP-5   minor     Bank 3 holds pixels 12 to 15 at the block's west   Not built                                       not laid out
                 edge, which spreads one aligner output's inputs
                 over 939 um
FP-6   minor     The instruction memory's fetch address pins 7      Not built                                       not laid out
                 and 8 lie on its north face, 510 um beyond the
                 datapath
FP-7   minor     Pin access on turned banks' met4 pins is not       Not built                                       not laid out
                 shown
FP-8   minor     The memories stand 28.7 um from the north edge,    Not built                                       not laid out
                 against the 30 um rule
FP-9   minor     Section 10.4 did not name ``me_regs`` beside the   Not built; the plan's arrangement keeps the     change-order run of release 1.1
                 change order's area                                area of section 10.1
FP-10  minor     The utilization target of 46% is missed (24.8%)    Unchanged cause (section 10.2); listed as       sign-off pending list
                                                                    pending
FP-11  minor     Pin edges of the clocks, resets and test pins are  Stated in the interface; the arrangement was    not laid out
                 not stated in section 10.4                         rejected
=====  ========  =================================================  ==============================================  ==========================================

4 Spare cells and STATUS fix
============================

The spare cells (specification section 10.5) and the STATUS fix (section
8.1) change the base layout and the register block of both revisions. They
were reviewed before layout by a review that had only the statement of
work, the specification and Innsbruck-ME interfaces, and worked cases
through them. Its findings are given below in the same form.

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
SC-1   serious   The host clears RUN in mid-search, so no EBREAK    RUNNING reads RUN and not HALTED, so a host     bench ``status`` on both fixed revisions
                 sets HALTED. A RUNNING held until HALTED rises     write that clears RUN drops it in the next      (halt sweep, RUN cleared while ``me.out``
                 then stays 1, and a host that polls for it to      core cycle, as in the released revisions        stalls, reset of each domain)
                 fall waits forever
SC-2   serious   The locked bench cannot carry the new STATUS. It   The fix has its own patch of the RTL, the       the fix's bench patch on both revisions
                 cannot be changed, and the change order's bench    model, the interface table and the bench,       (bench ``status``, and the change order's
                 expects RUNNING to fall while EBREAK drains        applied to copies of both revisions, after the  halt sweep brought to the fixed table)
                                                                    change order's patch in its revision
SC-3   serious   Clusters that serve ``me_ref_addr`` would stand    No cluster in the change order's area, a pin    ``make check-floorplan``, and
                 in the 40 x 40 um area kept for the change order,  gap, a channel, a read strip or the aligner's   ``check-floorplan-bad`` with one cluster
                 or on the read bus and the aligner's fan-out. Its  fan-out, and 5 um kept from each                moved into the change order's area; the
                 wrap into ``me_ref_addr`` already misses setup on  (specification section 10.5)                    change order replayed on the base with
                 the 2265 um die                                                                                    spares (``make eco-check``, goal of 400
                                                                                                                    cells)
SC-4   serious   Spare flops with a tied clock leave 228 data,      The spare flop is clocked from ``clk`` as a     the flow's unconstrained-endpoint check in
                 scan-data and scan-enable pins (three on each of   leaf of its tree, and clusters are inserted     CI; sign-off ``constrained`` on the base
                 76 flops) without a clock, so they are             before global placement, so every timed         with spares
                 unconstrained endpoints                            netlist holds them
SC-5   minor     A change that uses a spare flop and connects only  The change also connects the flop's reset as    chain check of the scan shift simulation
                 its data and clock leaves a state bit without      SC-10 gives it and splices the flop into the    (``make scan-shift``), which counts every
                 reset and outside every chain, and the chain       nearest ``clk`` chain                           clocked flop outside the spares against
                 flush still passes                                                                                 the flushed chain lengths
SC-6   serious   The datapath block held its cells at 54.5% and     Not adopted. The 41 clusters in the block add   global route overflow and sign-off
                 must stay at 55% or less (specification section    4,977 um2 (0.9 points), but carry only tie      ``slack`` and ``routing`` on the base with
                 10.3). At 121 um2 a cluster, 24 clusters take the  wires a few microns long, while the bound       spares; cluster count by region in
                 853.3 x 665.1 um block past that bound. The 150    stands for the routing demand of logic. The     ``make check-floorplan``
                 um grid alone puts about 25 there, before the      layout with them is judged by global route and
                 finer grids of ``me_core``, ``me_ref_addr`` and    sign-off
                 ``me_tracker``
SC-7   serious   A host write of CTRL performed in cycle 2 of a     Interface section 4.3 states the outcome of a   bench ``status`` on both fixed revisions,
                 halt, as EBREAK leaves WB, has no stated outcome.  CTRL write in each cycle of a halt. RUN and     with CTRL written 1 and 0 in each halt
                 If the write's RUN and the EBREAK's HALTED both    HALTED are never 1 together, which RUN and not  cycle from -6 to 7
                 take effect, the program restarts with HALTED at   HALTED relies on
                 1, and the fixed RUNNING reads 0 while it runs
SC-8   minor     Repair after the clusters are placed treats them   Spare gates, tie cells and tie nets are marked  ``make check-floorplan`` (13 cells and one
                 as logic. Buffer removal deletes each spare        don't-touch when they are inserted, so no       tie cell in each cluster of the placed
                 ``buf_4`` (tied input, open output), and           repair removes, resizes or splits them. The     base)
                 tie-fanout repair gives each of the 25 pins on a   spare flop is left free, because the tree
                 cluster's low tie its own tie cell, about 1,900    builder must hang it on a leaf
                 cells outside the spare count
SC-9   minor     A cluster row of about 29 um spans a tap           Clusters are placed after tap and end-cap       sign-off ``placement`` on the base with
                 position. Fixed spares placed before the taps      insertion, on free sites between the taps       spares
                 leave that stretch of row without a tap, or a tap
                 on top of a spare
SC-10  minor     A fix that needs a flop ahead of a bank pin, such  A used spare flop takes the fixed RTL's reset:  sign-off ``equiv`` on each fixed revision,
                 as an address bit, and gives the spare flop the    the core reset for a select, a valid flag or a  which compares each register's reset;
                 core reset clears it in mid-access, against the    state bit, and the cluster's high tie           ``make reset-x`` on each revision
                 rule of DR-4 that only selects and valid flags     otherwise
                 reset
SC-11  minor     The chain check leaves out flops named             The check takes a spare flop as unused only     ``make scan-shift`` on each revision, seen
                 ``spare_*``. A used spare flop keeps its name, so  while its output drives nothing, and counts     to fail once on a spare flop whose output
                 one left outside every chain (SC-5) passes unseen  every other flop                                is connected and which no chain passes
                                                                                                                    through
SC-12  minor     The netlist with spares holds 76 flops and 836     Spares drive nothing, so they are proved        sign-off ``equiv`` and ``rtl`` on the base
                 gates with no counterpart in the RTL or the        unobservable and are listed nowhere. A used     with spares; the equivalence proof of each
                 synthesized netlist, and the proofs compare        spare is proved as part of the logic it drives  fixed revision
                 register by register. A proof that needs every
                 register matched fails on the spare flops
SC-13  minor     A host written for the fixed table takes RUNNING   Not adopted. A host that reads STATUS again     not covered (host software)
                 0 with HALTED 0 as a host stop. On a part of       after RUNNING falls sees HALTED on every
                 release 1.1 it reads that during the drain and     release, because an access lasts far longer
                 reports a stop for a program that ended, and no    than the drain (interface section 4.3)
                 register shows the release
SC-14  minor     A fix that reruns the flow's finishing steps       The fix edits only connections and wires of     sign-off ``frozen`` (base layers and
                 removes and inserts fill and decap cells around    the routed database, and every cell, fill       placement) on each fixed revision
                 the rewired cells, which changes the layers below  included, keeps its place
                 metal
SC-15  minor     Every spare flop is on ``clk``. A change to the    Not adopted. The ``rclk`` side holds only the   not covered
                 register port's ``rclk`` logic near the register   handshake, which is not among the likely
                 pins finds no spare flop on its clock, and moving  changes of specification section 10.5
                 a spare's clock pin to an ``rclk`` leaf changes
                 the frozen tree
SC-16  minor     The finer grid follows the module boxes of the     No change. The 150 um grid keeps a cluster      the edit-list script's own check (its stop
                 released layout, but fixed clusters change the     within about 110 um of most cells, and an edit  when no spare within reach holds a cell)
                 placement. ``me_regs``, which the placer put in    stops where none is within reach
                 the pocket east of the south row without a
                 region, can move off its finer grid
=====  ========  =================================================  ==============================================  ==========================================

Release run ``rel-3`` (commit ``40ccce6``, ``runs/release-1.2.rst``) ran
the covering runs named in the table and each passed: the bench's
``status`` run on both fixed revisions, on the RTL and the netlists (SC-1,
SC-2, SC-7); ``make check-floorplan`` and ``check-floorplan-bad``, and the
change order's replay with 237 cells added or moved and ``make eco-check``
(SC-3, SC-8); sign-off ``constrained``, ``slack``, ``routing`` and
``placement`` on the base with spares (SC-4, SC-6, SC-9); ``make
scan-shift`` on all four revisions and ``scan-shift-bad`` (SC-5, SC-11);
sign-off ``equiv`` and ``rtl`` on the base and ``equiv`` on each fixed
revision, and ``make reset-x`` on each revision (SC-10, SC-12); sign-off
``frozen`` on each fixed revision (SC-14). The early sign-off of CI checks
``constrained`` on the placed base (SC-4), and ``make metal-cases`` in CI
runs the edit-list script's stop beyond its reach (SC-16). Neither fix used
a spare flop, so the reset and chain place of a used spare flop (SC-5,
SC-10) have run only on the small cases of ``make metal-cases`` and on the
damaged copy of ``scan-shift-bad``. SC-6 stays as judged: global route
after repair left 4,712 tracks over the adjusted capacity with no edge
short of free tracks, and the datapath block's 41 clusters passed sign-off.
SC-13 and SC-15 are not covered.

5 Power plan
============

Release 1.3 adds clock gating to both revisions (specification section 11).
Every macro port is clocked only when its chip select is asserted, a row
read takes seven of the eight reference banks, and the register groups of
the core, the lanes, the tracker and the fill and result paths get gates of
their own. The plan was reviewed before layout from the statement of work
and the specification alone, with Innsbruck-ME interfaces counted as part of
the specification, and cases were worked through it. Its findings are given
below in the same form.

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
PR-1   serious   Data memory port 0 is held by the 32 ``me.vld``    ``fill_ready`` is loaded from the occupancy     directed bench run that holds data memory
                 of a block load while the DMA sends data memory    after the edge, so it falls at the edge at      port 0 with stores while the DMA sends
                 words back to back. Words A and B fill the buffer  which the buffer fills, and an entry gate       words back to back, every accepted word
                 at two edges. Had ``fill_ready`` fallen in the     opens only for a free entry. Interface section  checked in memory
                 cycle after the buffer fills, as interface         2.1 now states it
                 section 2.1 first read, it would still be 1 at
                 the third edge, so word C would be taken with no
                 room and one of the three never written
PR-2   serious   A core reset begins in phase 2 of a register       A request is taken only while both ``reg_ack``  bench ``regreset`` with a core reset begun
                 write, and the host holds ``reg_req`` for four     and the synchronized acknowledge are 0. A core  in each phase of a write and ``reg_req``
                 ``rclk`` cycles after ``reg_ack``. The cleared     reset in each phase then gives the outcome of   held up to eight ``rclk`` cycles after
                 acknowledge reaches the ``rclk`` side as 0 while   interface section 4.2, and a write whose        ``reg_ack``, the outcome checked against
                 ``reg_req`` is still 1, which interface section    ``reg_ack`` had risen when the reset began is   interface section 4.2
                 4.1 lets the block take as a new request, so the   never performed again
                 write is performed again after the reset, against
                 the outcome of section 4.2
PR-3   serious   A flop that drives a macro gate's enable or a      Such flops are cleared only by the              a flow query that finds no flop on the net
                 chip select is cleared from the net of the         synchronized core reset (specification section  of the ``rst_n`` pin, seen to fail once on
                 ``rst_n`` pin. The pin falls just before a rising  11.2). The bypass of test mode reaches them     a netlist with one such flop, and bench
                 edge with the enable at 1, inside the setup        only while every select is held off             ``reset`` in mid-traffic during fill
                 window of the gate's latch, so the macro clock                                                     writes with the contents of all banks
                 gives a runt pulse, and the select changes inside                                                  compared afterwards
                 the macro's setup window as in R2-1
PR-4   minor     Section 11.3 gives the read ports 5.3 mW from the  Section 11.3 gives 3.8 mW for the read ports    the table by macro port in the run record
                 workload's 66.9% and calls 3.8 mW the saving of    in sustained search beside 5.3 mW for the       of release 1.3
                 the seven-bank read alone in a search. In          workload, and 1.3 mW (1.1 over the workload)
                 back-to-back searches each bank is read in 7/8 of  for the seven-bank read
                 the 544 row reads of a 677-cycle search (70.3% of
                 cycles), so the read ports save 12.8 x 0.297 =
                 3.8 mW in all, not 5, and the seven-bank read
                 alone 1.3 mW
PR-5   minor     The change order's area stands among the lanes,    The eight RING_DEPTH flops and every spare      ``make eco-check``, which reports each new
                 the aligner and the capture flops, whose leaves    flop join only ungated ``clk`` leaves. The      flop's leaf as ungated, and the
                 are gated from release 1.3. A RING_DEPTH flop      leaves of ``me_regs`` and ``me_ref_addr`` stay  change-order bench runs ``ring_regs``,
                 hung on the nearest of them, such as the aligner   ungated, so an ungated leaf stands beside the   ``ring_rows``, ``ring_collide`` and
                 output's leaf enabled by S3 valid, gets no edge    change order's area                             ``ring_stream``
                 while the core is halted, the only time a depth
                 write is stored, so the depth stays 0
PR-6   serious   The fetch address comes combinationally from the   The enable of each macro gate is timed as a     sign-off ``slack`` on both revisions, with
                 next program counter (section 4.1), and a load's   gating setup check at the gate in every mode    the gating checks of the fetch and load
                 address and select are set at the end of EX,       and corner, and the paths of the fetch and      gates listed in the run record
                 since the macro latches them at the edge that      load gates are reported. If they fall short,
                 starts MEM. A read is dropped while the pipeline   the fetch gate takes a registered term (core
                 stalls or a deferred write takes its row (section  not halted) and gives up at most 0.4 mW, while
                 3.1), so both gates' enables pass through the      the select stays on the macro pin
                 core stall and the collision compare, a path once
                 23 ps short in a change-order layout (section 8).
                 The enable must now reach the gate, whose clock
                 arrives earlier than the macro pin's by the delay
                 of the gate
PR-7   serious   The capture flops of the data and instruction      Each macro gate stands beside the macro's       sign-off ``slack`` (setup at ss on each
                 memories belong to no gated group of section       clock pin, and the tree balances each gated     memory's read data, hold at ff at each
                 11.1, so they stay on free-running leaves while    macro clock pin with the flops that capture     macro input), and a table in the run
                 each port's clock passes a gate. Unless the tree   its read data and launch its inputs. The        record of each gated macro pin's latency
                 adds the gate's delay to their leaves, read data   reference banks and their capture registers     against those flops
                 launched after the falling edge loses that delay   each pass one gate and stay matched
                 from its half cycle, on the path of data memory
                 port 1 that missed by 0.39 ns on the 2265 um die
                 (section 10.2). At ff the same delay adds to hold
                 at each macro input launched from an ungated
                 leaf, such as the S1 row register at the read
                 address of each bank
PR-8   minor     Section 11.2 and R2-1 rest on the synchronous      The paths from the core reset synchronizer      ``make check-reset-timing`` on every
                 assertion of the core reset. The clear reaches a   through the clear pins to each gate enable and  revision, setup at ss and hold at ff. In
                 select or enable flop a reset-tree delay after     chip select are reported at ss with those arcs  release 1.3 the paths missed by 1.08 ns to
                 the edge, and the flop's output must settle at     enabled. Failing that, these flops take the     a gate enable and 1.09 ns to a chip select;
                 the gate and the macro before the next rising      reset through their data input                  release 1.4 takes the reset through the
                 edge. Recovery and removal time only the release,                                                  data inputs (section 6)
                 and a timer follows no path through a clear pin
                 unless told to, so nothing shows that margin
                 across the die
PR-9   minor     A fetch or load held by a deferred fill write      Section 3.1 states the exception of section     bench ``collide`` with fill writes into a
                 stalls its reader in the cycle of the write, and   11.2. The held read's select for the next       word that a polling loop fetches and into
                 the select of its repeated read must be set in     cycle is set although its reader stalls, and    one that it loads, on the netlist with a
                 that same cycle. Section 3.1 says a stalled        the capture beside each memory loads only       memory model whose read data turns unknown
                 pipeline does not read, so, followed literally,    after a performed read, as the bank capture     while its clock is stopped
                 the port's clock stays stopped and the capture     does
                 takes what the port still holds, the old row from
                 the read that went first, against interface
                 section 6
PR-10  minor     A late fix to the tracker, one of the likely       Section 11.2 lets a metal-only change rewire a  ``make metal-cases`` with a case that
                 changes of section 10.5, changes when the best     gate's enable through spare gates, timed by     rewires the enable of the tracker's
                 cost loads. With the gate in place the group has   the gating check at the gate. New flops stay    best-cost gate, and sign-off ``slack`` on
                 no load multiplexer, so its load condition is the  on ungated leaves because no cluster holds a    that case
                 gate's enable alone, which section 11.2 says a     clock gate
                 metal-only change cannot reach. The same holds
                 for the fill and result entries and for the chip
                 selects
PR-11  minor     ``me.sad`` at offset 9, which its 5-bit field can  Section 11.2 states what the lanes add and      directed run ``illegal_offset`` with
                 hold. Section 11.2 lets it read no bank and        commit at offsets 8 to 31. The reference model  ``me.sad`` at offsets 8, 9 and 31, lane
                 select no pixel, but neither document says what    stops on such an offset and is not changed, so  sums and best words compared with the
                 the lanes then add and commit, so the reference    the run computes its own expected sums          bench's sums from section 11.2
                 model and the bench cannot check it
=====  ========  =================================================  ==============================================  ==========================================

Release run ``rel-5`` (commit ``8dc6258``, ``runs/release-1.3.rst``) ran
the covering runs named in the table. The directed cases ``fill_busy``
(PR-1), ``reg_reset`` (PR-2, 131 reset times over every phase of a write),
``ref_reset`` (PR-3), ``held_read`` (PR-9) and ``illegal_offset`` (PR-11)
passed in the simulator on the RTL, and the first, second, fourth and fifth
also as an extra bench of the sign-off command. ``make check-select-reset``
found none of the 305 flops and latches behind the selects and enables
reset from ``rst_n``, and its damaged copy failed as it must (PR-3). The
power breakdown gave the read ports 5.3 mW over the workload (PR-4).
``make eco-check`` reported each new flop's leaf and every spare flop's
leaf as ungated, its damaged copy failed as it must, and the change order's
bench ran ``ring_regs``, ``ring_rows``, ``ring_collide`` and
``ring_stream`` (PR-5). Sign-off ``slack`` passed on every revision with
the gating checks, the worst enable keeping +0.641 ns (PR-6), and the clock
budget report put the macro clock pins within -136 to +248 ps of the
register mean with +1.366 ns on the read data and +0.191 ns of hold at the
macro inputs (PR-7). The same report timed the core reset's assertion
through the clear pins and found it 1.09 ns late at the slow corner on the
base and 1.22 ns on the change order, so PR-8 stayed open in release 1.3,
and PR-10 had no covering run. Release 1.4 covers both: the reset assertion
check passed on every revision of run ``rel-8`` (section 6), and ``make
metal-cases`` rewires the best-cost gate's enable through a spare
(``best-gate``), while ``make gate-trial-slack`` makes that edit on the
finished base through a spare nor2 and inverter and runs sign-off's
``slack``, which passed with +4.236 ns of gating setup at the gate at ss
and +0.814 ns of hold at ff.

6 Synchronous core reset
========================

Release 1.4 takes the core domain's reset through the flops' data inputs
from a three-stage synchronizer, resets the fill and result handshakes one
stage earlier and opens the gates of the flops that reset (specification
sections 2.2 and 2.3, interfaces sections 7 and 8). The change was reviewed
before layout from the statement of work and the specification alone, and
cases were worked through it edge by edge: a core reset at each phase of
every macro access, fill and result transfer and register access, power-up
from unknown state, test-mode entry and exit, the change order's window
wrap and a metal-only change that adds a flop. Its findings are given below
in the same form.

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
RR-1   serious   The result output register's gate is enabled only  ``res_valid`` stays on an ungated flop, and     directed case ``result_ready`` with
                 when a word is loaded. With ``res_valid`` behind   the gate, enabled when the port is empty or     ``res_ready`` held high over bursts and
                 it, ``res_valid`` cannot fall when the word        its word is taken, serves the data flops alone  three search blocks, one transfer a word
                 leaves, and one word is presented again at every                                                   and BLOCKS equal to the transfers; each
                 edge until the next block                                                                          term of the enable stuck at 0 and at 1
                                                                                                                    (``make reset-mutants``)
RR-2   serious   ``fill_ready`` moved to a synchronous reset alone  A third synchronizer stage resets the core,     directed cases ``fill_offsets``,
                 falls one edge after the buffer behind it is       and the second resets ``fill_ready`` and        ``fill_offsets_busy`` and
                 cleared, so a word taken at that edge is lost      ``res_valid`` through their data inputs, so     ``result_offsets``, a core reset at each
                 although accepted, and a result word can leave a   each is 0 by the edge at which its buffer is    of 20 offsets of a streaming fill and of a
                 FIFO that is being cleared                         reset                                           result transfer; mutants that reset the
                                                                                                                    handshakes late
RR-3   serious   In the change order RING_DEPTH feeds the wrap      RING_DEPTH takes the synchronized reset         ``make check-reset-timing`` on both
                 logic in front of the banks' address pins. An      through its data inputs, and the wrap stands    change-order revisions
                 asynchronous clear during a read of row 70 at      in front of the S1 row register
                 depth 64 would move address 6 to 70 inside the
                 macros' setup window
RR-4   serious   With ``scan_en`` at 1 every flop takes its scan    Interfaces section 8 and specification section  ``make scan-shift``, which ends with the
                 input, so a synchronous reset does nothing while   2.3 give the entry and exit sequences (both     exit sequence and fails on any macro
                 a test session ends, and a select flop holding a   resets low for three cycles of each clock,      write, and ``make scan-shift-exit-bad``,
                 shifted 1 writes its macro when ``test_mode``      with ``scan_en`` at 0 on exit)                  which leaves with ``scan_en`` at 1 and
                 falls                                                                                              must fail
RR-5   minor     A later metal-only change puts a spare flop,       Such a spare flop keeps its clear tied high     ``make metal-cases``: ``reset-gate``,
                 whose reset is a clear pin, in the fan-in of a     and takes the reset through a spare gate, and   ``reset-far`` (the script must stop) and
                 macro input, a gate enable or a port handshake     the edit script stops where none is within      ``reset-kept``
                                                                    reach (specification section 10.5)
RR-6   serious   The host writes CTRL with RUN at 1 and a core      The request level falls at the ``rclk`` edge    bench ``regreset`` and directed case
                 reset begins just after ``reg_ack`` rises. Had     at which ``reg_ack`` rises, so no request is    ``reg_reset`` (resets in every phase of a
                 the request level toward the core stayed up until  pending when the reset ends. Interfaces         write), and ``release_access``
                 ``reg_req`` fell, the core would leave reset with  section 4.1 now states it
                 a request pending and no acknowledge and write
                 RUN again, against the phase-2 row of interfaces
                 section 4.2
RR-7   minor     Section 11.4 still gave release 1.3's misses       The figures of the reset assertion check of     ``make check-reset-timing`` on all four
                 through the clear pins and no figure for the       release 1.4 replace them                        revisions
                 synchronous reset
RR-8   minor     Section 2.2 gave the synchronized reset two gate   Section 2.2 gives eleven: one for each lane's   the reset assertion check's eleven gate
                 enables, but each of the ten lanes has its own     accumulator and one for the best cost           enables reached from the synchronizer, and
                 accumulator gate and the tracker one more, so a                                                    the clock-gating monitor, which requires
                 check built from the document would leave nine                                                     the eleven pulses in reset
                 out
=====  ========  =================================================  ==============================================  ==========================================

Release run ``rel-8`` (commit ``30b0bd4``, ``runs/release-1.4.rst``) ran
the covering runs named in the table. The reset cases ``result_ready``,
``fill_offsets``, ``fill_offsets_busy``, ``result_offsets``,
``access_reset``, ``idle_reset`` and ``release_access`` passed in the
simulator on the RTL of the base and of the change order, under the
clock-gating monitor, which required the eleven gate pulses in every reset
cycle and no select, other gate or handshake active. All 26 reset mutants,
the stuck terms of the result output gate among them, were caught (RR-1,
RR-2, RR-8). The reset assertion check passed on all four revisions, with
no path to any class through a clear pin, and found eleven gate enables
reached from the synchronizer (RR-3, RR-7, RR-8). ``make scan-shift`` ended
each revision's shift with the exit sequence and no macro written, and
``make scan-shift-exit-bad`` failed as it must (RR-4). ``make metal-cases``
passed ``reset-gate``, ``reset-far`` and ``reset-kept`` (RR-5). The bench's
``regreset`` run and the ``reg_reset`` and ``release_access`` cases passed
(RR-6). Sign-off's mutation draw in the first release attempt left one
survivor, the register port's test-mode bypass, which the case
``reset_bypass`` of the extra bench now catches.

7 Clock structure
=================

Release 1.5 replaces the tree builder's stock ``clk`` tree with a clock
structure designed from the floorplan (specification section 12). The plan
was reviewed before layout from the statement of work and the
specification alone, with the sinks of release 1.4's layout counted by
region and the gate, buffer and wire delays of section 12 worked through
for each region at both corners. CK-1 to CK-7 below are its findings. The
trial layouts of the structure (runs ``ck-1`` to ``ck-17``, ``runs/runs.csv``)
then found CK-8 to CK-10, and the trials ``ck-15`` to ``ck-17`` and the
first release attempt ``rel-9`` found CK-11, which changed the plan before
release. The release attempt ``rel-10`` found CK-12.

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
CK-1   serious   With gates as tap sinks, a gated flop sees tap,    Every group of up to 32 free registers hangs    the skew check on every revision; the
                 gate and leaf and a free flop only tap and leaf.   on a matched ``clkbuf_4`` whose delay           clock report's register mean by region,
                 An ``sdlclkp_4`` takes 0.40 to 0.44 ns at ss and   follows the gate's, every gate is sized to      free and gated apart
                 4,908 of the 5,750 sinks are gated, so a free      ``sdlclkp_4``, and the trims bring each
                 leaf leads the register mean by at least 0.34 ns   matched stage to the register mean
                 (2.8%) against the 2.00% port-register limit,
                 and the port registers of ``me_ref_addr`` and
                 ``me_regs`` are free
CK-2   serious   The datapath block (144 gate pins and several      Each tap's arrival follows from what is         the clock report's register mean by
                 hundred free flops over 853 x 665 um) needs a      measured below it: early taps and matched       region at ss and ff; the skew check
                 distribution level and the fill and result         stages take trims to one mean. Each pair of
                 regions none, so with balanced taps the shallow    neighbouring macro clock pins and each middle
                 regions' port registers lead the mean by about     memory port has its own tap. The pin stays,
                 0.40 ns (3.3%). The clk pin sits inside the west   since the trunk reaches the north corridor
                 memory's span, so the pin to the root is at        along the west channel and a move south would
                 least 1.49 mm                                      lengthen it
CK-3   serious   The change order's eight RING_DEPTH flops stand    The twelve free registers nearest the change    ``make eco-check``, which reports each new
                 within one leaf's span beside ``me_ref_addr``. A   order's area form a matched group of their own  flop's leaf, its slew at ss and its
                 ``clkbuf_8`` leaf of 24 flops at ss goes from      (``clk_match_datapath_sw_reserve``), which      arrival, and must fail at a bound below
                 0.27 to 0.37 ns of transition and from 0.483 to    spare flops and the port step leave alone, so   every slew (``eco-check-leaves-bad``);
                 0.557 ns of delay with all eight, and the frozen   its leaf keeps room (CK-12); the base's port    the skew check on both change-order
                 tree allows no new buffer                          registers stay within 1.5% of the period. The   revisions
                                                                    edit script takes each new flop to the nearest
                                                                    free leaf of a base register within 0.18 ns
CK-4   minor     76 spare flops are on ``clk`` and two on           The plan's query takes the sinks of the clk     the clock report's sink counts by clock
                 ``rclk``; a query of all clock sinks would move    pin's net alone; ``rclk`` keeps its tree
                 the ``rclk`` pair
CK-5   minor     ``me_regs`` stands in the east column, not         The change order's leaves are those of the      the clock report's regions
                 beside ``me_ref_addr``                             south quarters; ``me_regs`` is a region of its
                                                                    own (east column, south half)
CK-6   minor     The root and trunk could put fixed buffers and     Trunk cells keep 5 um from these areas, and     ``make check-floorplan`` on every finished
                 wide wires into the change order's area, the       the trunk is drawn as straight runs along       layout, extended to trunk cells and wires;
                 read-bus strips and the spare clusters             corridors and columns clear of them (CK-10)     ``check-floorplan-trunk-bad`` (root moved
                                                                                                                    into the change order's area) must fail
CK-7   minor     A tree of its own for the 76 scattered spare       Spare flops hang on the nearest free leaf once  clock wire and clock power in
                 flops would need about 11 mm of wire and 0.5 mW    the leaves are built, where it keeps 0.18 ns    ``runs/release-1.5.rst``; sign-off's
                                                                    at ss (CK-11)                                   clock slew check
CK-8   serious   With the fill registers on a trunk branch of       Every register region shares the pin cell and   sign-off's hold at every corner on every
                 their own, the ports' reference register stands    a root with the others; the band's west end     revision
                 on another branch, and the timer credits no        hangs on the west root's column
                 common path against the 5% derates. Sign-off's
                 hold failed by 0.18 ns at ss on 63 fill inputs
                 (``ck-10``)
CK-9   serious   Delay cells scale between ss and ff unlike the     Trims are chosen by their delays at both        sign-off's hold at ff; the clock report's
                 register paths. The instruction memory's write     corners together, and macro pins aim at the     macro clock pins at ff
                 port, trimmed by 2.9 ns at ss alone, took its      register mean
                 clock 0.40 ns after the fill register that
                 launches its data at ff, and hold into its data
                 inputs missed by 45 ps (``ck-11``)
CK-10  minor     The router takes a trunk net through any gap in    Every trunk net is a straight run or a column   ``make check-floorplan``
                 its box. The south corridor west of the datapath   with its sinks on it; the long run west of the
                 block is 12 um between the spare clusters and the  datapath block takes the north corridor, and
                 west memory, and the pin's run left it for the     no two trunk runs share a corridor east of the
                 south read strip over 186 um (``ck-1``)            middle memory's corner
CK-11  serious   Spare flops on the nearest free leaf load full     A spare joins the nearest free leaf that keeps  sign-off's clock slew check at tt on
                 leaves with long wires. Sign-off's clock slew      0.18 ns at ss with it by the placement          every revision
                 limit of 150 ps at tt failed at 137 register       estimate, or takes a ``clkbuf_8`` of its own
                 clock pins in the first release attempt            at the nearest free clock net; 57 of 76 did
                 (``rel-9``), at 11 with spares on tap nets         so in ``ck-17``, where the check passed
                 (``ck-15``) and at 225 with spares on leaves
                 alone (``ck-16``)
CK-12  serious   The leaves that pass the change order's area had   The reserved group of CK-3; the edit script     ``make eco-check`` on both change-order
                 no room within 0.18 ns at ss, and the edit         takes only leaves that clock a base register    revisions (``rel-11``)
                 script took a spare flop's own buffer as a leaf    other than a spare, and walks up through the
                 and found no leaf below a trimmed matched stage.   trims' delay cells
                 In release run ``rel-10`` the eight flops hung on
                 two spares' buffers, 0.46 to 0.55 ns ahead of the
                 register mean, and ``eco-check`` failed on each
                 at 0.207 to 0.212 ns of routed slew
=====  ========  =================================================  ==============================================  ==========================================

8 100 MHz speed grade
=====================

The 100 MHz speed grade closes the same block at 10.0 ns on the die,
macros, pins, grid, spare clusters and clock structure of release 1.5
(specification section 13). The grade was reviewed before layout from the
statement of work and the specification alone, with the figures of release
run ``rel-11`` taken to 10.0 ns and worked through for each path class. Its
findings are given below in the same form.

=====  ========  =================================================  ==============================================  ==========================================
ID     Severity  Failing case                                       Fix or reason                                   Covered by
=====  ========  =================================================  ==============================================  ==========================================
SG-1   serious   Budgets scaled with the period, 4.5 ns on the      The grade's limits keep 5.4 and 4.8 ns,         sign-off's port budgets on
                 fill port and 4.0 ns on the result port, give the  counted from the register mean, and the block   ``innsbruck_me-100`` and
                 block more time inside. A chip whose DMA keeps     keeps 4.24 and 4.84 ns inside (specification    ``innsbruck_me-100-eco``; the fill gate
                 its 5.4 ns then misses the fill path at the        section 13.1)                                   enables in the trial's class table (``make
                 boundary by 0.9 ns, and the result path by 0.8                                                     classes GRADE=100``), whose gates stand up
                 ns, while the block's sign-off passes                                                              to 1.22 ns ahead of the register mean
SG-2   serious   The wrap into the S1 row address and the           Every trial also lays out the change order's    the trial's class table on the change
                 RING_DEPTH register read exist only in the change  RTL and tabulates both classes, and the base's  order's full layout trial (``make classes
                 order's netlist, and both lose the full 2.0 ns     placement gives them their margin before it is  GRADE=100 PNR_BUILD=build/trial/eco100``);
                 from their launching registers. The wrap is left   frozen, for example with ``me_ref_addr``,       sign-off's ``slack`` on
                 about 2.5 ns, so its prefix network must take      ``me_regs`` and the core's issue stage placed   ``innsbruck_me-100-eco``
                 under about 2.4 ns at ss. The register read        together
                 missed by 0.22 to 0.93 ns on narrower 12.0 ns
                 bases. A base timed alone shows neither, and once
                 it is frozen the change order has 400 cells to
                 mend them
SG-3   serious   Timing at placement takes ideal clocks, while the  Trials run through the scripted clock stage     the trial's class table with the clock
                 gate clock pins stand 1.08 ns ahead of the         and are timed with propagated clocks on         stage's arrivals (``make classes`` on
                 register mean at ss, and up to 1.44 ns. The fetch  estimated wires                                 ``cts/6_cts.odb``), set beside the routed
                 select, expected at -1.69 ns after routing, then                                                   result (``make classes
                 reads about -0.6 ns, and the class from the reset                                                  CLASS_ODB=.../final/final.odb``)
                 flops to the gate enables, expected at -1.10 ns,
                 reads about zero, so a trial judged at placement
                 hides both
SG-4   minor     At 10.0 ns the reset assertion check is expected   No fix of their own. Both classes are subsets   the reset assertion check on both 100 MHz
                 to fail from the reset flops to the gate enables   of the gate-enable and macro-input endpoints    levels (``make check-reset-timing
                 (-1.10 ns) and to the macro inputs (-0.83 ns)      and close with them. The synchronized reset     GRADE=100`` and ``make
                                                                    net keeps +2.20 ns and is left as it is         eco-check-reset-timing GRADE=100``)
SG-5   minor     The budgets count from the register mean. Read     The reference is stated with the budgets of     the integration notes' budget table for
                 from the ``clk`` pin instead, a fill input with    both grades (specification section 13.1,        both grades
                 its 0 ns minimum delay reaches registers clocked   integration notes section 3)
                 0.70 to 1.29 ns after the pin at ff, and hold
                 fails
SG-6   minor     At 10.0 ns the bench's 50 ns ``rclk`` is five      The 100 MHz levels also run the bench with      ``make rclk-walk`` on both 100 MHz levels;
                 core periods, so every register-port edge lands    ``rclk`` at 50.3 ns, which walks through the    ``make rclk-walk-bad`` (50.0 ns) must fail
                 at one phase of ``clk`` and the crossings are      phases of ``clk``, as a run of its own. The     the phase monitor
                 tried at that phase alone                          locked bench is not changed
=====  ========  =================================================  ==============================================  ==========================================

The covering runs of release run ``rel-14`` (commit ``9cdf230``) gave the
following; the record of release 1.6 holds the tables.

* SG-1: sign-off's ``constrained`` and ``slack`` checks passed on both
  100 MHz levels with the port budgets of 5.4 and 4.8 ns; the fill class
  keeps +0.559 ns on the base (``fill_valid`` into a fill entry's gate) and
  +0.556 ns on the change order, and the result class +2.02 and +1.99 ns.
* SG-2: on the change order's full layout trial (T1) the wrap kept +0.587
  ns and the RING_DEPTH read +3.332 ns at the clock stage; on the routed
  100 MHz change order of ``rel-14`` the wrap keeps +0.090 ns and the
  RING_DEPTH read +1.984 ns by the flow's extraction, and sign-off's
  ``slack`` gives the level +0.155 ns.
* SG-3: every trial was judged at the clock stage with its arrivals, beside
  the routed result (trial tables T1 and T3 of the record); the fetch
  select's class, the gate enables, keeps +0.238 ns routed on the base.
* SG-4: ``make check-reset-timing`` passed on both 100 MHz levels (base
  +0.527 ns at ss and +0.354 ns at ff, change order +0.510 and +0.354 ns).
* SG-5: the integration notes give the budget table of both grades with
  the time inside at each and the hold reading from the pin.
* SG-6: ``make rclk-walk`` passed its 19 runs on both 100 MHz levels with
  all ten phase bins of ``clk`` hit, and the failing runs failed as they
  must.
