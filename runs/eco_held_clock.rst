=================================================
Run eco_held_clock: clock nets held beside starts
=================================================

Run eco_held_signoff failed sign-off only on the clock pin slew of three
hist0 flops, on a leaf net that the held run had left free beside pins
of unchanged flops (runs/eco_held_signoff.rst, section 4). This run
tests the fix for that class: the held run frees a clock net only
beside pins of cells that are not start cells (flow/lib/eco_hold.tcl,
eco_hold_nets with the start cells of eco_start_cells.txt). Other
signal nets are freed as before. The stages 7_2_route to 6_final ran
under make with 8 threads in the development build, on the same patch
database as run eco_held_signoff; GDS was not built.

1 Stages
========

The stage times and lines are listed below against run
eco_held_signoff.

.. table:: Stages of run eco_held_clock

   ==========  ========================================  ========================================
   Stage       eco_held_signoff                          eco_held_clock
   ==========  ========================================  ========================================
   7_2_route   1,345 s; 72,305 nets held, 79 markers     1,699 s; 72,327 nets held (5,152 of the
               after the held run                        6,958 pins to reach on new cells), 76
                                                         markers after the held run, 0 after the
                                                         free run, antenna check clean
   7_3_repair  325 s; before: setup -0.068 ns (BIST      393 s; before: setup -0.273 ns (BIST
               fail[9]), cones -0.030 ns                 fail[9]), cones +0.107 ns; 462 cells
                                                         added or resized, 740 nets to route,
                                                         estimated WNS +0.117 ns
   7_4_route   2,169 s; 94 markers after the held run    2,613 s; 72,461 nets held, 123 markers
                                                         after the held run, 0 after the free
                                                         run, antenna check clean
   6_final     setup +0.192 ns, hold +0.049 ns           setup -0.143 ns, TNS -0.315 ns, hold
                                                         +0.088 ns
   ==========  ========================================  ========================================

clock_balance_90_net keeps its 1.0 wires through both stages, by the
segment and via comparison of run eco_held_signoff; 1,469 of the 73,483
nets with wires after the patch stage changed them (eco_held_signoff:
1,298). On the flow's own extraction the clock pin of hist0 a_rdata[13]
reads 147.2 ps.

2 Setup
=======

Setup now fails in the flow's extraction on the changed cone of hbank1:
s2_hit_w1 to read_data[19] at -0.143 ns, read_data[26] at -0.105 ns and
read_data[21] at -0.067 ns, where run eco_held_signoff read +0.192 ns on
the same endpoints. The path runs through three start fanout buffers of
size 1 after s2_hit_w1 (slew 0.53 ns at the third, eight loads) and
a new nand3_1 with six loads (slew 0.67 ns). The repair round's estimate
of +0.117 ns lost 0.26 ns in the second routing stage; in run
eco_held_signoff the estimate of +0.192 ns held. The class is the
repair round's setup margin of 0.2 ns on the cones, which does not cover
the spread of the router's detours between runs. The fix named next is
a larger setup margin for the cones' endpoints in the repair round, or
a second repair round after the second routing stage; neither has run.

3 Sign-off
==========

Sign-off of four checks on this database, with 8 jobs in a folder of
its own:

.. code-block:: text

   signoff run signoff/sdu_chip_eco.toml -j 8 --only clocks,slack,frozen,goals \
     --out build/signoff/eco_held_clock

It read clocks 27 of 27 (the clock pin slew now within 150 ps at typ),
frozen 7 of 7 and slack 58 of 60: setup -0.14313 ns at slow in func and
bist on read_data[19], the flow's figure, 3 endpoints missing by
0.3152 ns in all; hold +0.0757 ns. Goals read nets_rerouted 5,421 and
could not read the bench and die figures, which the four checks do not
measure. Electrical, routing, DRC, LVS and the other checks were not
run on this database.

4 Conclusion
============

Holding clock nets beside pins of start cells fixes the clock slew
class, and it stays in the variant. The variant as committed now fails
setup on a changed cone path by 0.143 ns in flow and sign-off timing
alike, so it is not ready for a release run, and the default stages
are unchanged.
