===================================================
Run signoff_full3: full sign-off of the fixed chip
===================================================

The full sign-off ran on the routed, filled and sealed chip of run
eco_two_rounds after its last-fix stage, from a copy of its results with
the sources of commit fe32bdb, with ``--record``, on ten cores.
Every check finished in 77 minutes. The verdict was SIGNOFF FAIL, for
the rtl and electrical items, both of which come from the pending list
(section 1). The figures are recorded in runs/signoff.csv.

1 Results
=========

The checks and their figures are listed below.

.. table:: Checks of run signoff_full3

   ===========  ========  =====================================================
   Check        Verdict   Figure
   ===========  ========  =====================================================
   design       pass      14 of 14
   size         pass      2 of 2
   structure    pass      6 of 6
   placement    pass      3 of 3
   antenna      pass      1 of 1
   equiv        pass      6 of 6
   crossings    pass      12 of 12
   bench        pass      15 of 15, ten runs
   coverage     pass      22 of 22 (100% lines, 817 of 818 branches)
   mutants      open      24 of 30 over all modules, 18 of 20 control
   gatesim      pass      20 of 20
   rtl          fail      7 of 8: every register and macro input matched the
                          RTL (10 of 26,116 points by random cycles); the
                          8th item asked to remove its pending row
   lvs          pass      27 of 27
   grid         pass      11 of 11
   macros       pass      15 of 15
   parasitics   pass      3 of 3
   corners      pass      15 of 15
   slack        pass      60 of 60: setup +0.099 ns at slow, hold +0.094 ns
                          at fast (func and bist); shift hold +0.094 ns
   clocks       pass      27 of 27, with the falling-edge detector port
                          registers listed under [[timing.offset]]
   electrical   fail      25 of 28: 3 pins over 300 fF at slow in every mode,
                          worst u_core/u_hbank3/_0910_/Y 321.7 fF
   sdc          pass      34 of 34
   constrained  pass      26 of 26
   exceptions   pass      3 of 3
   routing      open      5 of 6, top_layer counts the bond pad ports
   power        pass      5 of 5, 91.1 mW for the workload
   ir           pass      2 of 2: 0.47% on VDD, 0.41% on VSS
   drc          pass      3 of 3, with seal ring and fill
   ===========  ========  =====================================================

The rtl and electrical verdicts follow from the pending list that the run
read. The rtl row was written from the full run on the round-1 layout, where
1,105 registers and 10 SRAM enables did not match; on this layout they
all match, and run rtl_round_one found the round-1 layout matching too
when the check ran alone. The electrical row was missing, since the
fix stage judged the nets before its own routing, which lengthened
three of them over the limit (its report after routing shows them). signoff/pending was corrected
after the run: the rtl row removed and an electrical row added. A run of
``--only rtl,electrical,routing`` on the same results then read:

.. code-block:: text

   OPEN  electrical   25 of 28 items passed, 116 s
   PASS  rtl          7 of 7 items passed, 149 s
   OPEN  routing      5 of 6 items passed, 245 s

2 Project checks
================

The project's own scripts ran on the same database and on sign-off's
parasitics and IR results. Their results are listed below.

.. table:: Project checks on the final chip

   ====================  ========  ==============================================
   Script                Verdict   Figure
   ====================  ========  ==============================================
   scan_shift.py         pass      4 chains of 1973, 1973, 1973 and 1974 flops,
                                   600 bits each at 25 MHz
   reset_x.sh            pass      11 control outputs known for 600 cycles
   check_clock.tcl       fail      insertion 3.586 ns, skew 0.860 ns at slow
   check_current.py      pass      33.4% of the LEF limit at 1.25 x power
   check_layers.py       pass      no signal wire above Metal5
   check_floorplan.tcl   pass      0 failed
   ====================  ========  ==============================================

The clock insertion is longest at the falling-edge sort_clk divider
flop, which takes the clk pad's falling output (about 1.2 ns at slow
against 0.13 ns for a rising edge). The earliest pin is the event buffer
SRAM's BIST clock pin behind the BIST clock gate, at 2.726 ns.

3 Open
======

The capacitance misses need the last-fix stage to take nets within a
margin of the limit, the mutants draw needs two more catches, and the
clock tree needs the BIST clock branch delayed and the sort_clk branch
shortened. The top_layer item stays open as a fault of the check.
