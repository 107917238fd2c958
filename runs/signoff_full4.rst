===============================================
Run signoff_full4: closing sign-off of closure
===============================================

``make signoff`` rebuilt every stage from synthesis to the sealed, filled
GDS from the sources of commit 4ccb948 (build stamps of every stage
renewed in the run, no stage reused from an older run) and then ran
``signoff run --record`` with 8 cores and the project's own checks. The
repair stages ran while no sign-off shared the machine. Sign-off took
109 minutes, most of it in drc (6,548 s) and lvs (2,037 s).

.. code-block:: text

   SIGNOFF FAIL sdu_chip (not signed off): 25 passed; failed: crossings; open: mutants, routing, electrical

1 Results
=========

Every check of the command is listed below with its figure.

.. table:: Checks of run signoff_full4

   ===========  ======  ================================================================
   Check        Result  Figure
   ===========  ======  ================================================================
   lock         pass    2 of 2, limits equal to the locked set (die area goal included)
   design       pass    14 of 14
   size         pass    55,759 cells (68,000 allowed)
   structure    pass    6 of 6
   bench        pass    16 of 16 items, 11 runs, event 448 cycles, latency 737 cycles
   coverage     pass    100% of lines, 99.88% of branches
   mutants      open    23 of 30 all (26 needed), 19 of 20 control (pending row)
   gatesim      pass    22 of 22
   equiv        pass    6 of 6
   rtl          pass    7 of 7
   crossings    fail    16 of 17: no entry for rst_n in the shift mode (2,313 crossings)
   placement    pass    3 of 3, utilization 59.1%
   antenna      pass    1 of 1
   routing      open    5 of 6, top_layer counts the bond pad ports ('tool:' row)
   grid         pass    11 of 11
   macros       pass    15 of 15
   parasitics   pass    3 of 3
   corners      pass    15 of 15
   slack        pass    60 of 60, setup +0.103 ns (func, slow), hold +0.087 ns (fast)
   clocks       pass    27 of 27, port skew 0.126 ns at clk's port registers
   electrical   open    16 of 28: output pad slew 1.538 ns at 2.5 pF, two SRAM outputs
   sdc          pass    34 of 34
   constrained  pass    26 of 26
   exceptions   pass    3 of 3
   power        pass    89.6 mW on the workload (pads 19.3, clock 24.8, SRAMs 15.0)
   ir           pass    0.471% on VDD, 0.407% on VSS at 1.0 times (1.6% allowed)
   drc          pass    3 of 3, 863 rules with seal ring and fill
   lvs          pass    26 of 26
   goals        pass    3 of 3, die area 7,246,864 um2
   ===========  ======  ================================================================

The shift mode now times capture (scan_en free) and holds at +0.087 ns
at fast and sets up with +0.770 ns at slow. The crossing check then found
rst_n reaching every register of the shift mode directly, since test mode
bypasses the reset synchronizers, and the configuration listed rst_n for
the functional and BIST modes alone. An entry of scheme other for the
shift mode was added, and ``signoff run --only crossings`` on the same
results then passed (1 of 1 check). The full run was not repeated.

The electrical check read the pending row of run signoff_full3, whose 300
fF misses are gone. Its new misses are the 30 mA output pads of spi_miso,
stat_* and scan_out, at 1.538 ns of slew into the 2.5 pF board load
against the pad's 1.2 ns Liberty limit, and two event buffer SRAM outputs
(B_DOUT[27] and B_DOUT[16]) at 125.1 fF against 64 fF. The pending row
was corrected after the run.

2 Own checks
============

The project's own checks ran on the final database after sign-off. Their
results are listed below.

.. table:: Own checks of run signoff_full4

   ==============  ======  ==========================================================
   Check           Result  Figure
   ==============  ======  ==========================================================
   scan_shift      pass    4 chains of 1,974 flops, 600 bits each, 0 mismatches
   reset_x         pass    11 control outputs known for 600 cycles after reset
   check_clock     fail    insertion 3.454 ns (passes 3.5), skew 0.707 ns at slow (0.6)
   check_current   pass    35.2% of the LEF limit at 1.25 times, Metal1 rails worst
   check_layers    pass    no signal wire above Metal5 in the final DEF
   check_final     pass    floorplan and scan targets, 0 failed
   ==============  ======  ==========================================================

3 Flow and sign-off extraction
==============================

The flow's extraction of the final database of run signoff_full3 and
sign-off's slow-corner SPEF of the same database were compared net by net:
the total capacitance of every one of the 2,324 nets over 50 fF agreed
exactly (ratio 1.000), and both scale capacitance by 1.12 at slow. The
three 300 fF misses of that run appear in the flow's own report after the
last-fix stage's routing (u_hbank3/_0910_/Y 0.32 pF), not before it, so
the cause was the routing after the check, not a difference of views.
The last-fix stage now judges nets at 1.15 times the slow capacitance and
checks again after its routing; in this run it caught 28 nets before and
2 after routing, and the 300 fF misses are gone.

4 Not checked
=============

The gate-level runs of the bench cover the synthesized netlist as
sign-off's gatesim chooses. Figures of power, IR drop and current density
rest on typical-corner cell, pad and SRAM models and are estimates.
