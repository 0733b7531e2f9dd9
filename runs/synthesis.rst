.. ===========================================================================
.. synthesis.rst : first synthesis and the lane count
.. ===========================================================================

===============================
Innsbruck-ME first synthesis
===============================

1 Runs
======

The first synthesis of the full design decides the lane count, which the
statement of work lets move between 6 and 10 to come nearest the estimate of
38,000 cells. Both runs used ``make synth`` (``tools/synth.tcl``: slow
library ``ss_100C_1v60``, the SRAMs' typical views, registers kept by name
and polarity, ``constraints/func.sdc``). The counts are given below.

=========  ========  =========  ===================  =======================
Lanes      Cells     Registers  Std-cell area (um2)  Commit
=========  ========  =========  ===================  =======================
8          25,475    5,532      267,330              ``001d2a0``
10         27,883    5,750      290,673              ``783b0bd``
=========  ========  =========  ===================  =======================

A lane costs about 940 cells, against the plan's estimate of 2,300. Ten lanes
is the highest count allowed and the nearest to 38,000, so ``LANES`` is 10.
No logic was added to reach the estimate. The cell ceiling of the locked
limits (76,000) is therefore far from binding, which is the concern that
finding DR-7 raises. The size check of sign-off holds the synthesized
netlist to 1.5 times that figure.

2 Cells by unit
===============

The ten-lane netlist's cells are split by top-level instance below, counted
from the netlist's instance names.

================  ======
Instance          Cells
================  ======
``g_lane`` x 10   9,416
``u_core``        7,824
``u_vrf``         4,773
``u_align``       1,434
``u_tracker``     861
``g_bank`` x 8    529
``u_result``      438
``u_regs``        405
``u_fill``        205
``u_regport``     155
``u_ref_addr``    154
other             1,689
================  ======

The synthesis tool's own estimate of the layout met 12.0 ns with 0.03 ns to
spare. Its report at ideal clocks with wires by fan-out alone gives -3.27 ns,
which placement and repair decide (see ``floorplan-trials.rst``).
