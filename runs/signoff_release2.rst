=================================================
Run signoff_release2: release 1.0 run, last fixes
=================================================

Run signoff_release left one pin over the capacitance limit in the shift
mode, a buffer of the scan_en tree that the last-fix stage had not seen
with scan_en held at 0. The stage now searches with scan_en free (commit
58e3a9a). This run rebuilt the chip with that change and signed it off
again. It ran in the clone of signoff_release, updated to commit 8e60e9f,
with ``make signoff``. The content stamps of synthesis, floorplan,
placement, clock tree, routing and the repair rounds were unchanged, so
those stages' databases from signoff_release stood; the last-fix stage,
the finish stage with seal ring and fill, ``signoff run --record`` with 8
cores and the project's own checks ran again. During sign-off the clone
was updated to commit 92fac3a, which changes only the clock check, the
hand-off scripts and a record, so that the own checks ran with the
corrected clock check; no flow or sign-off input changed. The last-fix stage took
3,090 s (02:09 to 03:00), the finish stage 2,145 s and sign-off from 03:36
to 05:27 (111 minutes, drc 6,698 s). The timing sessions of the clock
check study (runs/check_clock_parasitics.rst) shared the machine during
the last-fix stage. During sign-off only a memory sampler (every 30 s)
ran beside it, with a load average of 8 at most; after it the electrical
check alone (section 2) and the hand-off views ran beside the own checks.

.. code-block:: text

   SIGNOFF FAIL sdu_chip (not signed off): 26 passed; failed: electrical; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

1 Results
=========

Every check of the command is listed below with its figure.

.. table:: Checks of run signoff_release2

   ===========  ======  =======================================================================
   Check        Result  Figure
   ===========  ======  =======================================================================
   lock         pass    2 of 2, limits equal to the locked set
   design       pass    14 of 14
   size         pass    55,759 cells (68,000 allowed), 7,896 registers
   structure    pass    6 of 6
   bench        pass    16 of 16 items, event 448 cycles, latency 737 cycles
   coverage     pass    100% of lines, 99.88% of branches
   mutants      open    23 of 30 all (26 needed), 19 of 20 control (pending row)
   gatesim      pass    22 of 22
   equiv        pass    6 of 6 (1,593 s)
   rtl          pass    7 of 7 (4,983 s), 10 of 26,125 points on random cycles
   crossings    pass    18 of 18, 2,556 crossings
   placement    pass    3 of 3, utilization 59.2%
   antenna      pass    1 of 1
   routing      open    5 of 6, top_layer counts the 56 bond pad ports ('tool:' row)
   grid         pass    11 of 11
   macros       pass    15 of 15
   parasitics   pass    3 of 3
   corners      pass    15 of 15
   slack        pass    60 of 60, setup +0.139 ns (func, slow), hold +0.079 ns (shift, fast)
   clocks       pass    27 of 27, port skew 0.121 ns at clk's port registers (func, slow)
   electrical   fail    28 of 29: every pin within its limits; the pending row had nothing under it
   sdc          pass    34 of 34
   constrained  pass    26 of 26
   exceptions   pass    3 of 3
   power        pass    97.0 mW on the workload (pads 26.6, clock 24.8, SRAMs 14.9)
   ir           pass    0.471% on VDD, 0.407% on VSS at 1.0 times (1.6% allowed)
   drc          pass    3 of 3, 0 violations with seal ring and fill
   lvs          pass    26 of 26
   goals        pass    3 of 3, die area 7,246,864 um2
   ===========  ======  =======================================================================

Setup and hold by mode and corner are listed below, from the same run.

.. table:: Worst slack of run signoff_release2 (ns)

   =====  ==========  ==========  ==========  ==========  ==========  ==========
   Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
   =====  ==========  ==========  ==========  ==========  ==========  ==========
   func   +0.139      +1.473      +2.173      +0.238      +0.173      +0.100
   bist   +0.139      +1.473      +2.173      +0.238      +0.173      +0.100
   shift  +0.763      +2.593      +3.485      +0.202      +0.121      +0.079
   =====  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs inside hbank2 (s2_hit_w2 to read_data[26]); the
worst hold is a scan path into the detector receiver at fast in the shift
mode.

2 Electrical
============

The electrical check's lines were these:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 3047 s
           fail pending/*: nothing fails under the pending row sdu_chip:electrical: remove the row
           note: 27 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

Every slew, capacitance and fanout item passed in every mode and corner,
the shift mode included. The buffer u_core/fanout14089 of the scan_en
tree, a sg13g2_buf_1 at 341 fF in signoff_release, is now a sg13g2_buf_8
and is no longer among the worst capacitances. The last-fix stage's
lines:

.. code-block:: text

   eco: 30 nets over the slew or capacitance limit, 15 buffers made stronger, 14 buffers added
   eco: 35 nets over the slew or capacitance limit, 0 buffers made stronger, 35 buffers added
   timing: wns 0.173 tns 0.000 hold -2.328 (report build/sdu_chip/reports/5_3_fix_repair.timing.rpt)
   eco: 0 nets over the slew or capacitance limit, 0 buffers made stronger, 0 buffers added
   timing: wns 0.139 tns 0.000 hold -2.391 (report build/sdu_chip/reports/5_3_fix.timing.rpt)
   hold 5_3_fix: registers 0.100 ns, 0 failing
   eco: 480 SRAM output pins, largest load 42.6 fF at u_core/u_mtx1/u_macro/A_DOUT[1], 0 SRAM nets over a limit

The item failed only because the pending row for the miss of
signoff_release still stood. The row was then taken out of
signoff/pending (commit d6a9583), and ``signoff run --only electrical
-j 6`` on the same results, into a folder of its own, passed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 153 s

The verdict of the full run stays as given above.

3 The rtl check
===============

The rtl check failed in signoff_release and in run rtl_round_one, each
time on the third, optimised reading of the RTL after the readings as
written had run for about an hour under the load of the other checks. In
this run the reading as written ended at 04:00, 24 minutes after the
check started, and the check passed on it, with the same 10 points on
random cycles as when it ran alone on signoff_release. The memory sampler
showed at least 32 GB available in that time. Why the reading as written was
given up in the two earlier runs is not known.

4 Clock
=======

The last-fix stage's trim took out the same four balance buffers as in
signoff_release, and its view at slow after routing was:

.. code-block:: text

   eco: clock after: 7721 sinks 2.841 to 3.285 ns, skew 0.444 ns
   eco: clock after register    7691 sinks 2.841 to 3.247 ns
   eco: clock after sram_clock    14 sinks 2.853 to 3.205 ns
   eco: clock after sram_bist     15 sinks 2.882 to 3.285 ns

The project's clock check on the final database with sign-off's
parasitics, every loaded net annotated (runs/check_clock_parasitics.rst),
gave the lines below.

.. code-block:: text

   corner slow     clock_insertion_ns 3.285 at u_core/u_hist0/u_macro/A_BIST_CLK
   corner slow     clock_skew_ns 0.444, earliest 2.841 at u_core/u_gmem0/rdata[3]$_DFF_P_/CLK
   corner typical  clock_skew_ns 0.439, earliest 1.815 at u_core/u_gmem0/rdata[3]$_DFF_P_/CLK
   corner fast     clock_skew_ns 0.496, earliest 1.253 at u_core/u_mtx2/u_macro/A_CLK
   PASS check_clock: clock_insertion_ns 3.285 (limit 3.5), clock_skew_ns 0.496 (limit 0.6), worst of slow, typical, fast

At slow the check now equals the stage's view (0.444 ns, latest sink
3.285 ns at hist0's BIST clock pin). The earliest sink at slow is a
register, not hist3's BIST clock pin as the check had read it before.

5 Own checks
============

The project's own checks ran on the final database after sign-off, with
the clock check of commit 52ca713. Their results are listed below.

.. table:: Own checks of run signoff_release2

   ==============  ======  ==============================================================
   Check           Result  Figure
   ==============  ======  ==============================================================
   scan_shift      pass    4 chains of 1,974 flops, 600 bits each, 0 mismatches
   reset_x         pass    11 control outputs known for 600 cycles after reset
   check_clock     pass    insertion 3.285 ns (3.5), skew 0.496 ns at fast, 0.444 at slow
   check_current   pass    35.3% of the LEF limit at 1.25 times, Metal1 rails worst
   check_layers    pass    no signal wire above Metal5 in the final DEF, 70 port pins on
                           TopMetal2
   check_final     pass    floorplan and scan targets, 0 failed, utilization 0.591
   ==============  ======  ==============================================================

6 Not checked or open
=====================

What is open or was not checked is listed below.

* mutants: 23 of 30 caught over all modules against 26, control 19 of
  20, pending after four attempts (runs/mutants_fourth.rst).
* routing top_layer: the 56 signal ports stand on the bond pads on
  TopMetal2 and are counted as nets above Metal5 ('tool:' row, tried
  again on signoff 1.6d in this run); check_layers stands in and passes.
* electrical: failed in the full run on the stale pending row alone;
  passes alone without it (section 2).
* Figures of power, IR drop and current density rest on typical-corner
  cell, pad and SRAM models and are estimates. The crossing check takes
  scan_en and scan_in as 0 and does not judge Gray coding, pulse widths
  or data stability.
