=================================================
Run eco_held_sized: repair by sizing, signed off
=================================================

Run eco_hold_margin lost 0.24 ns on an unchanged 1.0 path to a buffer
that the repair round's setup repair had inserted on a long net
(runs/eco_hold_margin.rst). This run tests the repair round of commit
4a12ca7, whose setup repair sizes gates only
(repair_timing -sequence sizeup), with the hold repair's 0.3 ns setup
margin of commit f7f797c.

The stages 7_3_repair, 7_4_route and 6_final ran in a folder of their
own from the first routing database of run eco_held_clock, with the
commands of their make rules and 8 threads; the repair script was the
committed one less its comments. Their databases were then copied into
the development build, and make signoff -o build/sdu_chip_eco/6_final.odb
built the GDS and ran the sign-off with 8 jobs and the own checks. This
is not a release run: the 1.0 stages come from the release 1.0 build,
and make did not run the ECO stages themselves.

1 Stages
========

The stage lines are listed below.

.. table:: Stages of run eco_held_sized

   ==========  =======  ====================================================
   Stage       Time     Lines
   ==========  =======  ====================================================
   7_3_repair  306 s    22 of 23 delay cells traded, 66 nets and 62 gates
                        of paths under 0.2 ns freed, 8 gates sized up, 95
                        hold cells, 403 cells added or resized, 688 nets
                        to route; estimated WNS +0.211 ns
   7_4_route   1,767 s  72,469 nets held, 112 markers after the held run,
                        0 after the free run, antenna check clean
   6_final     164 s    setup WNS +0.206 ns, register hold +0.073 ns
   6_gds       1,717 s  GDS, seal ring and fill
   ==========  =======  ====================================================

The 7_4_route stage ran beside the GDS and the first 20 minutes of the
sign-off of run eco_hold_margin, so its time is not a budget figure.

2 Sign-off
==========

The sign-off ran from 19:54 to 21:36 (6,129 s) with 8 jobs, and the
own checks followed. The command's lines are summarised below.

.. code-block:: text

   SIGNOFF FAIL sdu_chip_eco (not signed off): 26 passed; failed: electrical;
   open: mutants, routing, goals; not applicable: rebuilt, levels, faults, record

The checks and their figures are listed below.

.. table:: Checks of run eco_held_sized

   ===========  =======  ==================================================
   Check        Status   Figure
   ===========  =======  ==================================================
   slack        pass     60 of 60: setup +0.206 ns, hold +0.073 ns, every
                         mode and corner
   clocks       pass     27 of 27 (clock pin slew within 150 ps at typ)
   electrical   fail     25 of 28: slew 0.652 ns at hist1 B_DIN[14]
                         (at most 0.595 ns) in func, bist and shift at slow
   frozen       pass     7 of 7: cells_added 1,748, cells_removed 1,762,
                         cells_resized 25, cells_moved 0
   goals        open     nets_rerouted 5,353 against 2,970 (pending row);
                         cells_added, cells_removed, cells_moved met
   equiv        pass     6 of 6
   rtl          pass     7 of 7, 5,902 s into the run
   bench        pass     17 of 17, with the saturate run
   gatesim      pass     24 of 24
   coverage     pass     21 of 21 (100% lines, 99.88% branches)
   mutants      open     23 of 30 (pending row), control 18 of 20
   drc, lvs     pass     3 of 3 and 26 of 26, with seal ring and fill
   antenna      pass     1 of 1
   routing      open     top_layer, the 'tool:' row of release 1.0
   ir, power    pass     IR 0.471% on VDD (at most 1.6%), 96.93 mW
   others       pass     lock, design, size, structure, crossings,
                         placement, macros, grid, corners, parasitics,
                         sdc, constrained, exceptions
   ===========  =======  ==================================================

The own checks passed: scan shift through 4 chains of 1,974 flops,
reset_x, check_layers, check_final (utilization 0.590), check_clock
(insertion 3.287 ns, skew 0.496 ns) and check_current (35.3%).

3 The slew miss
===============

hist1 B_DIN[14] is driven straight from the new cone by eco_1332, a
nor3_1 that also drives hbank1 read_data[14], over a net of 57 um
(0.023 pF). The gate's output reads 0.489 ns and the macro pin 0.652 ns:
across the 160 write data pins of the four histogram macros the pin
reads 1.33 times its driver's slew, and the fifteen worst are all
driven by new gates of size 1 (next: 0.504 ns behind a nor2_1). The
repair round's slew repair, with a margin of 10% on estimates, passed
them. In run eco_held_signoff every pin was within its limit; run
eco_route_inplace failed on hist0 B_DIN[14] at 0.617 ns. The class is
a weak new gate driving an SRAM data input directly. The fix,
commit 1d084c7, sizes every free driver of size 1 of the histogram
macros' write data to size 2 in the repair round, before the hold
repair so that the hold repair sees it. On the same first routing
database the repair round then sized 67 drivers, inserted 103 hold
cells (95 before) and kept the estimated WNS of +0.211 ns. The stages
7_4_route (2,063 s, beside a CI run) and 6_final then ran in a folder of
their own: the flow's extraction reads setup +0.199 ns, register hold
+0.075 ns and no slew over its limit but at the pads, which sign-off
does not judge, and the worst write data pin reads 0.319 ns (hist1
B_DIN[12]; B_DIN[14] 0.302 ns). GDS and sign-off have not run on that
database.

4 Conclusion
============

The layout picture runs/sdu_chip_eco_route.png is of this run's final
database.

With the repair round sizing gates only, setup and hold are met in
every mode and corner with +0.206 ns and +0.073 ns, the clock check
passes and every other check but one slew passes or stands on its
pending row. The ECO is not signed off: electrical fails on one SRAM
write data pin.
