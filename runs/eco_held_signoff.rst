======================================================
Run eco_held_signoff: held routing variant, signed off
======================================================

This record covers the first build of the ECO variant
``ECO_VARIANT=held`` from the patch stage to GDS under make, and its
full sign-off. The stages ran in the development build with 8 threads
on the 1.0 final database of run signoff_release2; the patch stage's
database was that of run eco_route_inplace, whose inputs were
unchanged. The scripts are those of commit 0abd282. It is not a release
run, since build/ was not empty and the 1.0 stages were not rebuilt.

1 Changes since run eco_route_hold
==================================

Two changes were made to the variant before the run, each against a
finding of run eco_route_hold (runs/eco_route_hold.rst, section 4):

- The free run of each routing stage holds the 13 clock nets of the
  double-width rule as special wiring again, and gives them their wires
  back before it saves. Without guides alone, four of them had moved.
- The repair round repairs hold to a margin of 0.1 ns in place of
  0.05 ns. In test h5 routing took 0.055 ns from an SRAM write data
  input (hist3 B_DIN from a_rdata[18]) and left it at -0.005 ns.

2 Stages
========

The commands were ``make eco-gds ECO_VARIANT=held ECO_START=...``
and then ``make signoff ECO_VARIANT=held ECO_START=...``. The stage
times and the lines that each stage printed are listed below.

.. table:: Stages of run eco_held_signoff

   ==========  =======  ==================================================================
   Stage       Time     Result
   ==========  =======  ==================================================================
   7_1_patch   --       not run again (run eco_route_inplace, 80 s)
   7_2_route   1,345 s  72,305 nets held, 1,178 left free beside pins to reach; 79 markers
                        after the held run, 0 after the free run, antenna check clean
   7_3_repair  325 s    before: setup -0.068 ns, register hold -0.137 ns (21 inputs);
                        18 of 19 delay cells traded, 66 nets and 62 gates freed, 21 start
                        cells sized, 364 cells added or resized, 628 nets to route
   7_4_route   2,169 s  72,801 nets held, 1,510 left free; 94 markers after the held
                        run, 0 after the free run, antenna check clean
   6_final     159 s    setup +0.192 ns, TNS 0; register hold +0.049 ns; flow view
                        clock skew 0.651 ns slow and 0.352 ns fast
   6_gds       1,829 s  stream, seal ring, the kit's fill (24 minutes), metal fill
   ==========  =======  ==================================================================

The eleven trunk and branch nets and the clock root net have the same
wires after both routing stages as in the 1.0 database, by a comparison
of each net's segments and vias made for this record (not a check of
the flow). By the same comparison, 754 of the 73,483 nets that had wires
after the patch stage changed them in the first routing stage (1,566 in
the variant's run of commit 5d7bc1c) and 1,298 by the end of the second.

3 Sign-off
==========

Sign-off ran with 8 jobs beside the own checks that need no sign-off
output; make signoff took 6,772 s, the own checks after sign-off
included. It read SIGNOFF FAIL: 26
checks passed, clocks failed, and mutants, routing and goals are open
on their pending rows. The figures that decide the variant are listed
below against run eco_route_inplace, the full sign-off of the default
stages.

.. table:: Sign-off of run eco_held_signoff

   ===========  =======================================  =======================================
   Check        eco_route_inplace                        eco_held_signoff
   ===========  =======================================  =======================================
   slack        fail: setup -0.100 ns (hist1 A_MEN)      pass 60 of 60: setup +0.192 ns (hbank1
                                                         s2_hit_w1 to read_data[21], slow),
                                                         hold +0.049 ns (hist1 B_DIN[3], fast)
   electrical   fail: hist0 B_DIN[14] slew 0.617 ns      pass 28 of 28
   clocks       pass                                     fail 24 of 27: slew 151.16 ps at typ
                                                         (at most 150) at hist0 a_rdata[13] CLK,
                                                         3 of 7,896 pins over, in each mode
   frozen       pass 7 of 7                              pass 7 of 7
   goals        nets_rerouted 4,765 (pending row)        cells_added 1,748 (2,318), cells_removed
                                                         1,762 (1,762), cells_moved 0;
                                                         nets_rerouted 5,246 (2,970, pending row)
   routing      top_layer (pending row)                  top_layer (pending row)
   mutants      23 of 30, control 18 of 20               23 of 30, control 18 of 20, the same
                                                         survivors (pending row)
   rtl          failed in the loaded run                 pass 7 of 7 in the full run
   ===========  =======================================  =======================================

The other checks passed: equiv 6 of 6, bench 17 of 17, coverage, gatesim
24 of 24, DRC 3 of 3, LVS 26 of 26, antenna, IR 0.471%, power 96.98 mW,
crossings 18 of 18 and the rest. The own checks passed on the final
database: scan shift through 4 chains of 1,974 flops, reset_x,
check_layers, check_final (utilization 0.590), check_clock (insertion
3.287 ns, skew 0.498 ns at fast) and check_current (35.3%).

4 The clock slew miss
=====================

The three pins over the limit are the clock pins of hist0's
a_rdata[11] to [13], on the leaf net clock_balance_90_net (a buf_8 and
six sinks). A timing run for this record on sign-off's typical-corner
parasitics of both databases read 140.4 ps at a_rdata[13] in release
1.0 and 151.2 ps here. The net has other wires than in 1.0 after the
first routing stage: it was left free in the held run because its
Metal1 and Metal2 shapes lie within 0.3 um of pins that the router had
to reach. Those pins belong to start cells only (the a_rdata flops,
whose outputs now feed the new cones), which reached them among the
same clock wires in 1.0. On the patch database, 84 clock nets outside
the double-width rule are left free by that rule; 62 of them lie beside
pins of new cells and 22, clock_balance_90_net among them, beside pins
of start cells alone.

The class is thus clock nets freed beside pins of unchanged cells. The
variant's held run now frees a clock net only beside pins of cells that
are not start cells, and holds the 22 others; other signal nets are
freed as before. That change is tested in run eco_held_clock.
