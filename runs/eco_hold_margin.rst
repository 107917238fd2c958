=================================================
Run eco_hold_margin: setup margin in hold repair
=================================================

Run eco_held_clock failed setup by 0.143 ns on hbank1 read_data[19]
(runs/eco_held_clock.rst). Its paths in the routed patch stage and in
the final database, read in the flow's extraction at slow, give the
cause: the final path holds a delay cell (hold16595, 0.662 ns) that
the repair round had put between eco_1314 and eco_1315. eco_1315
drives read_data[19] and the buffer to the hist1 SRAM write data, so
the cell that repaired the SRAM's hold sat on the register's setup
path. repair_timing -hold ran with the default setup margin of 0, so
the cell was allowed to take the path's setup slack on the estimate
down to about 0.04 ns; routing then took the rest.

This run tests the fix for that class, commit f7f797c: the hold repair
keeps 0.3 ns of setup slack on the estimate (-setup_margin, the
routing spread of run eco_held_clock being 0.26 ns). The stages
7_3_repair to GDS ran under make signoff with 8 threads in the
development build, on the patch and first routing databases of run
eco_held_clock, whose inputs were unchanged.

1 Repair round on the same database
===================================

Two versions of the repair round ran first in folders of their own on
the routed patch stage. The table below lists what each read after
repair, on the repair's own estimate.

.. table:: Repair round versions, estimate after repair

   ===============================  ==========================================
   Version                          Result
   ===============================  ==========================================
   hold repair with 0.3 ns setup    95 hold cells (98 before), worst setup
   margin                           +0.165 ns (BIST fail[9]), every changed
                                    endpoint above 0.3 ns, no register under
                                    0 ns of hold
   also setup repair to 0.3 ns,     stopped with RSZ-3006 (buffer before loads
   paths under 0.3 ns freed         failed on net16229); not used
   ===============================  ==========================================

The first version is the one committed.

2 Stages
========

The stage lines are listed below.

.. table:: Stages of run eco_hold_margin

   ==========  =======  ====================================================
   Stage       Time     Lines
   ==========  =======  ====================================================
   7_3_repair  328 s    22 of 23 delay cells traded, 66 nets and 62 gates
                        of paths under 0.2 ns freed, 404 cells added or
                        resized, 688 nets to route
   7_4_route   2,211 s  72,536 nets held, 127 markers after the held run,
                        0 after the free run, antenna check clean
   6_final     153 s    setup WNS -0.005 ns, register hold +0.082 ns
   6_gds       1,664 s  GDS, seal ring and fill
   ==========  =======  ====================================================

3 Setup
=======

The changed cones of hbank1 now pass: read_data[19] is above 0.3 ns.
The one failing path is an unchanged 1.0 path, hbank2 read_valid to
u_regs ack_rdata[29], at -0.005 ns (+0.282 ns in release 1.0, +0.111 ns
after the first routing stage). The repair round had freed it as a path
under 0.2 ns and put a buffer of size 8 (rebuffer16579) beside the
nor4_2 that drives it, whose net runs about 400 um. On placement
estimates the buffer gained 0.09 ns. Routed, the nor4_2 still drives
0.096 pF (slew 1.31 ns) and the buffer adds 0.466 ns, so the stage
lost 0.24 ns against the first routing. The class is buffering on long
unchanged nets whose new wires are estimated, not extracted, in the
repair round.

4 Conclusion
============

The hold repair's setup margin fixes the class of run eco_held_clock
and stays. The sign-off of this database was started with make signoff
and stopped after 21 minutes, since the finish stage already read the
setup miss; no check of it is recorded. The next version of the repair
round sizes gates and inserts no buffer in its setup repair (run
eco_held_sized, runs/eco_held_sized.rst).
