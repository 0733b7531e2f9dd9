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
DR-7   serious   ``cells = 76000`` lets 114,000 cells pass the      Not adopted. The locked ceiling is twice the    first synthesis record in ``runs/``
                 size check                                         38,000-cell estimate; size is held by
                                                                    ``LANES``, chosen at the first synthesis
DR-8   serious   The 46% outline cannot hold a north row of four    Outline from the 46% rule, paired gaps,         trial floorplan record in ``runs/``
                 macros with the keep-out                           east north macro lowered below the keep-out,
                                                                    band density budgeted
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
DR-14  minor     No room reserved for the change order beside the   ``me_regs`` beside ``me_ref_addr`` with a       change-order run (not built yet)
                 read address                                       low-density region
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
