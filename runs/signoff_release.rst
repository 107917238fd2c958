======================================
Run signoff_release: release 1.0 run
======================================

The repository at commit 44a29cf was cloned afresh into a new folder whose
build/ linked to an empty folder, and ``make signoff`` ran there: every
stage from synthesis to the sealed, filled GDS, then ``signoff run
--record`` with 8 cores and the project's own checks. The run started at
19:49 and sign-off ended at 00:20, 4 hours 31 minutes later, and the own
checks ended at 00:40 (section 4). Synthesis to routing took 37 minutes (route
1,925 s), the two repair rounds 46, the last-fix stage 47, the finish
stage with seal ring and fill 36 and sign-off 103 minutes, most of it in
drc (6,069 s), rtl (5,832 s) and equiv (3,911 s). For its first 33
minutes a CI run in another clean clone shared the machine, which slows
the stages but does not change their results at a fixed thread count.
During sign-off ``make handoff`` (22:53 to 22:55, three sessions of 2
threads), the layout pictures (one core, a few minutes) and, in the last
eight minutes, one probe session of the flow's timer with 4 threads
(section 3) also ran.

.. code-block:: text

   SIGNOFF FAIL sdu_chip (not signed off): 25 passed; failed: rtl, electrical; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

1 Results
=========

Every check of the command is listed below with its figure.

.. table:: Checks of run signoff_release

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
   equiv        pass    6 of 6 (3,911 s)
   rtl          fail    4 of 6: 90 of 7,952 registers and 10 of 2,336 SRAM inputs differ
   crossings    pass    18 of 18, 2,556 crossings, rst_n in shift mode included
   placement    pass    3 of 3, utilization 59.2%
   antenna      pass    1 of 1
   routing      open    5 of 6, top_layer counts the 56 bond pad ports ('tool:' row)
   grid         pass    11 of 11
   macros       pass    15 of 15
   parasitics   pass    3 of 3
   corners      pass    15 of 15
   slack        pass    60 of 60, setup +0.126 ns (func, slow), hold +0.079 ns (shift, fast)
   clocks       pass    27 of 27, port skew 0.123 ns at clk's port registers (func, slow)
   electrical   fail    26 of 28: u_core/fanout14089/X 341 fF at slow (300) in shift mode
   sdc          pass    34 of 34
   constrained  pass    26 of 26
   exceptions   pass    3 of 3
   power        pass    97.0 mW on the workload (pads 26.6, clock 24.8, SRAMs 14.9)
   ir           pass    0.471% on VDD, 0.408% on VSS at 1.0 times (1.6% allowed)
   drc          pass    3 of 3, 0 violations with seal ring and fill
   lvs          pass    26 of 26
   goals        pass    3 of 3, die area 7,246,864 um2
   ===========  ======  =======================================================================

Setup and hold by mode and corner are listed below, from the same run.

.. table:: Worst slack of run signoff_release (ns)

   =====  ==========  ==========  ==========  ==========  ==========  ==========
   Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
   =====  ==========  ==========  ==========  ==========  ==========  ==========
   func   +0.126      +1.477      +2.173      +0.223      +0.164      +0.099
   bist   +0.126      +1.477      +2.173      +0.223      +0.164      +0.099
   shift  +0.892      +2.664      +3.526      +0.222      +0.132      +0.079
   =====  ==========  ==========  ==========  ==========  ==========  ==========

The shift mode times capture with scan_en free, so the hold of the
merged detector, SPI and core flops is in its hold columns. The crossing
check passed within the full run, with the entry for rst_n in the shift
mode that signoff_full4 had lacked. The output pads of every output are
now judged at 10 pF within their tables: the electrical check notes 27
pad pins facing the board, and none is over. The workload power rose from
89.6 to 97.0 mW because every output now drives 10 pF (pads 19.3 to
26.6 mW).

Two checks failed, and the tool's lines are these:

.. code-block:: text

   FAIL  electrical   26 of 28 items passed, 5074 s
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_core/fanout14089/X 341 fF (at most 300)
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_core/fanout14089/X 306.3 fF (at most 300)
   FAIL  rtl          4 of 6 items passed, 5832 s
           fail registers: 90 of 7952 registers' next states differ from the RTL:
                u_core.u_hbank1.queue_entry[0][8], ... [4][8] and 85 more
           fail macros: 10 of 2336 macro inputs differ from the RTL: u_core.u_mtx2.u_macro/A_MEN,
                u_core.u_mtx2.u_macro/A_REN, u_core.u_mtx1.u_macro/A_MEN, u_core.u_mtx1.u_macro/A_REN,
                u_core.u_mtx0.u_macro/A_MEN and 5 more
           note: 12 registers of the RTL have no partner: u_core.inc_addr[17],
                 u_core.u_path.u_event_buffer.read_q[2], u_core.u_path.u_event_buffer.write_q[8],
                 u_core.inc_addr[26], u_core.u_path.u_unmix.late_q[1] and 7 more
           note: 6 registers of the final netlist have no partner: u_core.u_path.u_unmix.late_q[0],
                 ... late_q[4] and 1 more

The electrical miss is a buffer of the scan_en tree. The net
u_core/net14088 runs from the sg13g2_buf_1 fanout14089 to five more
sg13g2_buf_1 of the tree, which is traced back through four buffers to
the scan_en pad. In the functional and BIST modes scan_en is held at 0,
so sign-off does not judge the constant net there, and only the shift
mode, which leaves scan_en free, sees it. The last-fix stage looked for
nets over a limit with the functional constraints alone (scan_en at 0),
so it never saw this net. Run signoff_full4, whose last-fix stage made
fewer changes, reported no capacitance miss in the shift mode; how long
this net was there was not measured.

The rtl check failed as in the full run of round one of the repair stage
(run rtl_round_one): registers that carry the same name on both sides
(u_core.u_path.u_unmix.late_q) are left without a partner, and every
difference comes through them. The check's folder again holds the third,
optimised reading of the RTL, which the check started at 00:13 after its
readings of the RTL as written had taken from 22:38 to 23:35. The equiv
check, which compares the same final netlist with the synthesized one,
passed. Section 5 gives the run of the check alone.

2 Clock skew
============

The last-fix stage trimmed the tree on its own extraction at the slow
corner. Its arrivals by group of sinks before and after are listed below,
with the project's clock check on the final database with sign-off's slow
parasitics in the last row.

.. table:: clk arrivals at slow (ns)

   ==============================  ===========  =======  ===========  ===========  =====
   Database                        Registers    Falling  SRAM clock   SRAM BIST    Skew
   ==============================  ===========  =======  ===========  ===========  =====
   5_2_eco, before the trim        2.835-3.386  3.058    2.848-3.443  2.883-3.277  0.608
   after the first routing         2.843-3.233  3.061    2.853-3.357  2.885-3.282  0.513
   5_3_fix, after                  2.840-3.243  3.060    2.846-3.205  2.888-3.284  0.444
   6_final, own check (sign-off)   --           --       up to 3.205  from 2.751   0.454
   ==============================  ===========  =======  ===========  ===========  =====

The trim took out three balance chain buffers before the repair
(clock_balance_1203 on hist0's clock pin, 0.307 ns; clock_balance_1148,
97 registers of hbank0, 0.140 ns; clock_balance_75, 5 registers of hist0,
0.274 ns) and one after the first routing (clock_balance_5, hist0's clock
pin again, 0.345 ns), the same four as in run clock_trim, whose stage
inputs were the same. The project's clock check on the final database with sign-off's SPEF
passed at every corner:

.. code-block:: text

   corner slow     clock_insertion_ns 3.205 at u_core/u_hist0/u_macro/A_CLK
   corner slow     clock_skew_ns 0.454, earliest 2.751 at u_core/u_hist3/u_macro/A_BIST_CLK
   corner typical  clock_skew_ns 0.477, earliest 1.776 at u_core/u_hist3/u_macro/A_BIST_CLK
   corner fast     clock_skew_ns 0.519, earliest 1.230 at u_core/u_hist3/u_macro/A_BIST_CLK
   PASS check_clock: clock_insertion_ns 3.205 (limit 3.5), clock_skew_ns 0.519 (limit 0.6), worst of slow, typical, fast

The check prints only the extremes, so its row gives the latest and
earliest sink. The latest sink is the same as in the stage's view
(3.205 ns), but hist3's BIST clock pin reads 2.751 ns on sign-off's
parasitics against 2.888 ns for the earliest BIST pin in the stage's
view. The same 0.14 ns move appeared in signoff_full4 (2.747 against
2.883 ns), so it comes from the difference between the two extractions
on that branch, not from a change of the layout; what in the extraction
makes it was not established. Skew at fast (0.519 ns) is now the
largest, with 0.081 ns left.

Later, run check_clock_parasitics found the cause in the check itself:
it read sign-off's SPEF without the wires of the trees below clock gates
and clock buffers in kept modules. Measured again with every loaded net
annotated, the same database gives insertion 3.284 ns and skew 0.444 ns
at slow and 0.497 ns at fast, so the check's figures in this section and
in section 4 are superseded.

3 SRAM outputs
==============

The last-fix stage buffered 35 SRAM output nets at their pins before
routing and found none over a limit after it. Its report of all 480 SRAM
output pins, at 1.6 times the slow corner's capacitance, gives the
largest load as 42.1 fF at u_core/u_gmem0/u_macro/A_DOUT[17], against the
pins' 64 fF limit:

.. code-block:: text

   eco: 480 SRAM output pins, largest load 42.1 fF at u_core/u_gmem0/u_macro/A_DOUT[17], 0 SRAM nets over a limit

Sign-off's electrical check reported no SRAM output pin over its limit in
any mode or corner, where signoff_full4 had two event buffer outputs at
125.1 fF.

A probe session then loaded the final database into the flow's timer
with the flow's own extraction and ran the stage's search for nets over
a limit twice. With scan_en held at 0, as the stage had run it, it found
only the 27 output pads (which it leaves to the board); with scan_en free
it found u_core/net14088, the net of the electrical miss. The stage now
makes that search with scan_en free (commit 58e3a9a, after this run).

The last-fix stage was then started again with that change on this run's
repair-round database (5_2_eco.odb, 8 threads), and stopped unfinished in
its second routing round, so neither finish nor sign-off ran on it. Its
lines so far:

.. code-block:: text

   eco: 30 nets over the slew or capacitance limit, 15 buffers made stronger, 14 buffers added
   timing: wns 0.173 tns 0.000 hold -2.328 (report build/sdu_chip/reports/5_3_fix_repair.timing.rpt)
   eco: clock skew 0.541 ns after routing
   eco: 0 nets over the slew or capacitance limit, 0 buffers made stronger, 0 buffers added
   eco: clock trim took out 1 chain buffers and added 0

Before routing it found 30 nets against 28 in the release run, and made
15 buffers stronger against 13; after its first routing no net, scan_en
tree included, was over a limit in the flow's view. Whether sign-off's
shift mode then passes is for the next full run to show.

4 Own checks
============

The project's own checks ran on the final database after sign-off. Their
results are listed below.

.. table:: Own checks of run signoff_release

   ==============  ======  ==============================================================
   Check           Result  Figure
   ==============  ======  ==============================================================
   scan_shift      pass    4 chains of 1,974 flops, 600 bits each, 0 mismatches
   reset_x         pass    11 control outputs known for 600 cycles after reset
   check_clock     pass    insertion 3.205 ns (3.5), skew 0.519 ns at fast, 0.454 at slow
   check_current   pass    35.2% of the LEF limit at 1.25 times, Metal1 rails worst
   check_layers    pass    no signal wire above Metal5 in the final DEF, 70 port pins on
                           TopMetal2
   check_final     pass    floorplan and scan targets, 0 failed, utilization 0.591
   ==============  ======  ==============================================================

5 Not checked or open
=====================

The rtl check was then run alone on the same results, with ``signoff run
--only rtl -j 2`` into a folder of its own, while the machine was
otherwise nearly idle. It passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 153 s
           note: not a full proof: 10 of 26125 compare points rest on 20000 random cycles
                 (u_core.u_path.u_gate0.left_carry2_q[34], ... and 7 more)

The verdict of the release run stands as the run gave it. What is open or
was not checked is listed below.

* electrical: one scan_en buffer over the capacitance limit in the shift
  mode, with a pending row. The last-fix stage now judges nets with
  scan_en free; a partial rerun of that stage cleared the net in the
  flow's view (section 3), and no full rebuild or sign-off has run on it.
* rtl: fails in the full run and passes alone on the same results, as in
  run rtl_round_one; the cause inside the check is not known, and no
  pending row is written for it.
* mutants: 23 of 30 caught over all modules against 26, control 19 of 20,
  pending after four attempts (runs/mutants_fourth.rst).
* routing top_layer: the 56 signal ports stand on the bond pads on
  TopMetal2 and are counted as nets above Metal5 ('tool:' row);
  check_layers stands in and passes.
* Figures of power, IR drop and current density rest on typical-corner
  cell, pad and SRAM models and are estimates. The gate-level runs cover
  the netlists as sign-off's gatesim chooses. The crossing check takes
  scan_en and scan_in as 0 and does not judge Gray coding, pulse widths
  or data stability.
