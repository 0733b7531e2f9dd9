.. ===========================================================================
.. own-checks.rst : the project's own checks on bad inputs
.. ===========================================================================

===================================
Innsbruck-ME own checks, bad inputs
===================================

1 Runs
======

Each check that the project writes was run once on an input broken on
purpose, to show that it can fail. The broken inputs were made in scratch
folders under ``build/`` and are not kept. The table below gives the input
and what the check printed.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Bad input
     - Result
   * - ``make check-floorplan``
     - placed DEF with a cell moved into the keep-out; bank 0 turned to MX;
       ``res_data[5]`` moved to the north edge; a VDD strap and a met5
       signal wire in the keep-out; one scan input left open
     - exit 1 with one line per failure, such as the orientation and read
       pin side of bank 0, and ``chain 2`` broken with 17 flops on no chain
   * - ``make skew-report``
     - the routed base with the limit set to 1.0%
     - exit 1, clk port registers at 1.31% against 1%
   * - ``make scan-shift``
     - netlist copy with one flop's scan input tied low
     - ``FAIL chain 1: scan_out[1] never repeats scan_in[1]``, and the chains
       hold 5,041 of 5,750 flops
   * - ``make scan-shift``
     - bench copy that forces a data-memory write during the shift
     - the chip-select watch and the memory comparison both failed
   * - ``make reset-x``
     - RTL copy with the reset removed from the flop of ``fill_ready``
     - ``FAIL at 24000 (in reset): fill_ready x``, 13 failing samples
   * - ``make equiv``
     - placed netlist copy with the ``and2_1`` of
       ``g_lane[1].u_lane._1101_`` changed to ``or2_1``
     - exit 1, NOT-EQUIVALENT, first difference on ``res_data[18]``
   * - supply check of the placement stage (``flow/repair_place.tcl``)
     - placed database with the VPWR and VPB pins of one cell disconnected
     - ``Error: ... 2 supply pins are on no net``, exit 1
   * - ``make equiv``
     - the same check with a two-second budget
     - exit 2, INCONCLUSIVE, and make failed
   * - ``make eco-check``
     - change-order DEF copy with the clock pin of ``u_regs.ring_depth[3]``
       moved to a net of its own (``make eco-check-bad``)
     - fails with ``clock net eco_moved_clock is not a net of the base``,
       which ``eco-check-bad`` reports as the failure it must see
   * - ``make eco-check`` (frozen layout)
     - change-order DEF copies with bank 0 moved 10 um east and with one
       VDD met4 strap shortened by 10 um (``make eco-frozen-bad``, run by
       ``eco-check-bad``); in scratch copies also a missing SPECIALNETS
       section, a wrong count, an unknown option, a changed width or via
       and a turned macro
     - ``FAIL: g_bank[0].u_bank.u_sram.u_macro: FIXED ( 38060 31100 ) N, in
       the base FIXED ( 28060 31100 ) N`` and ``FAIL: VDD: base shapes
       missing 1``; each scratch copy failed too
   * - change-order bench ``ring_regs`` (halt sweep)
     - bench copies that let the RING_DEPTH write through in the cycle in
       which EBREAK clears RUN, and that read RUNNING as RUN
     - ``RING_DEPTH written at step 10, 0 cycles from the clear of RUN``,
       and ``STATUS at step 9`` and ``step 10``
   * - change-order bench ``ring_stream`` (depth 32)
     - limit of the depth-32 figure set to 900 cycles
     - ``ring_search_cycles_32: 906 cycles between result words, limit
       900``
   * - ``make eco-equiv``
     - the base's final netlist against the changed RTL
     - exit 1, NOT-EQUIVALENT
   * - ``make views``
     - views damaged one at a time: a LEF of the wrong size, a pin on the
       wrong edge, a missing met4 obstruction and one in the keep-out, a
       fast model copied from the slow one, an SDC with an unknown port,
       a SPEF without a loaded net, a netlist cell off ``VDD`` and a cut
       GDS
     - each reported by the view checks, and the target failed

The floorplan check also failed once on a good layout, run ``so-5``: it
traced chains only through buffers, inverters and delay gates, while hold
repair had put delay buffers on scan paths. It now follows those too.

The floorplan check reads ``signoff/pending`` and prints a target listed
there as OPEN instead of counting it. Without the row
``floorplan_utilization`` it fails on the starting utilization.
