=======================================================
Run signoff_full2: full sign-off of route_hist_south
=======================================================

The second full sign-off judged the routed, sealed and filled chip of run
route_hist_south (before its repair stage), from a copy of its results,
with the sources of commit c8badd0. Every check finished, in 94 minutes on
five cores. The verdict was SIGNOFF FAIL, for the metal density of the
DRC deck and the missing record of figures.

1 Results
=========

The checks and their figures are listed below.

.. table:: Checks of run signoff_full2

   ===========  ========  =====================================================
   Check        Verdict   Figure
   ===========  ========  =====================================================
   design       pass      14 of 14
   size         pass      2 of 2, 55,501 cells at synthesis
   structure    pass      6 of 6
   antenna      pass      1 of 1
   crossings    pass      12 of 12
   equiv        pass      6 of 6
   placement    pass      3 of 3
   grid         pass      11 of 11
   parasitics   pass      3 of 3
   corners      pass      15 of 15
   bench        pass      13 of 13
   lvs          pass      27 of 27
   power        pass      5 of 5, 89.3 mW in the workload run
   ir           pass      2 of 2, 0.47% on VDD, 0.39% on VSS (1.6% allowed)
   macros       pass      15 of 15
   gatesim      pass      16 of 16, synthesized and final netlists
   constrained  pass      26 of 26
   exceptions   pass      3 of 3
   sdc          pass      34 of 34
   goals        pass      2 of 2
   slack        open      setup -0.376 ns, hold -0.085 ns (func), -0.282 ns (shift)
   clocks       open      det_clk port skew 1.30 ns, clock slew 245 ps at typical
   electrical   open      12 slew and 14 capacitance misses
   routing      open      top_layer: the 56 bond pad ports on TopMetal2
   rtl          open      1,144 registers not matched (FSM recoding)
   coverage     open      80.0% lines, 69.0% branches (bench of c8badd0)
   mutants      open      22 of 30 (bench of c8badd0)
   drc          fail      3 of 8, metal density
   record       error     no runs/signoff.csv yet
   ===========  ========  =====================================================

The own current density check (scripts/check_current.py) read the IR
result of this run: the worst item is a Metal1 rail at 31.6% of the LEF DC
limit at 1.25 times the workload power (70% allowed). Run with a scale of
3.0 on the same data it failed at 75.8%, as it must.

2 Diagnosis
===========

Setup at sign-off is -0.376 ns where the flow's nominal extraction read
+0.054 ns. Sign-off scales the extracted capacitance by 1.12 at the slow
corner and 0.88 at the fast one (the C_UNIT of its SPEF files), with the
same rules and via resistances as the flow. With that scaling the flow
reads -0.376 ns as well, so the repair stage now uses it.

The det_clk port skew comes from the pad cell. Its falling output is
about 1 ns slower than its rising one at the slow corner, so the 16
capture flops of the low half, which take the falling edge, are clocked
1.3 ns after the rising-edge flops:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/det_clk: 1.3046 ns (at most 0.6), u_core/u_path/u_det_rx/_630_/CLK at 3.34, mean 2.035; 16 of 25 port registers over

Hold in shift mode misses at scan inputs of det_clk flops, which the test
clock mux puts on clk only in that mode, so the flow's repair with the
functional constraints did not see them. The DRC deck passed every rule
but the metal densities:

.. code-block:: text

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

The rtl check cannot match the receiver's state register, which synthesis
recoded to one-hot, nor the registers that depend on it.

3 Follow-up
===========

The repair stage (run eco_signoff_parasitics) takes the setup, hold,
shift-mode hold, electrical and port skew misses. The metal density needs
an own fill step after the kit's, and the rtl check a synthesis without
FSM recoding. Both are open.
