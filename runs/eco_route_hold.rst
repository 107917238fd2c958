=====================================================
Run eco_route_hold: ECO routing with the wires held
=====================================================

Run eco_route_inplace ended with setup failing on two unchanged paths of
the ECO's final database. This record finds the cause in the router's
moves of unchanged wires and covers the tests of routing stages that
hold those wires. All runs used 8 threads and started from the 7_1_patch
database of run eco_route_inplace, in test folders of their own, with
the scripts copied aside; those of test h5 are committed as a variant
of the stages (section 4).

1 Cause
=======

The two failing paths were compared with release 1.0 on sign-off's
slow-corner parasitics of each run (runs signoff_release2 and
eco_route_inplace), pin by pin. Every net on both paths has the same
pins in both databases, so the loss comes from their wires, not from new
loads. The nets that lost the most are listed below.

.. table:: Nets of the failing paths, sign-off parasitics at slow

   ====================================  ========  ========  ===================
   Net (driver)                          1.0 (pF)  ECO (pF)  Path
   ====================================  ========  ========  ===================
   hist_read_valid[2] (hbank2 flop Q)    0.0342    0.0585    regs ack_rdata[29]
   u_regs/_0717_ (inverter _1068_)       0.2901    0.3257    regs ack_rdata[29]
   hbank1 read_pointer[0] (flop Q)       0.0062    0.0121    hist1 A_MEN
   hbank1 net12531 (fanout12532)         0.0150    0.0220    hist1 A_MEN
   hbank1 _0786_ (nand3 _1350_)          0.0114    0.0146    hist1 A_MEN
   hist_a_en[1] (nor2 _1812_)            0.0099    0.0119    hist1 A_MEN
   ====================================  ========  ========  ===================

Over the whole chip, 697 nets with unchanged pins carry 2 fF or more
than in 1.0 and 99 carry 10 fF or more. Totals include coupling, so a
net counts here also when its neighbours moved. On the ack_rdata[29]
path the launch clock arrives 0.029 ns later, read_valid's output is
0.10 ns slower and the inverter's net 0.04 ns; on the A_MEN path the
launch clock arrives 0.045 ns later and the data 0.28 ns later in small
steps. The class is the router's moves of unchanged nets and of leaf
clock nets beside the changed ones.

2 Held routing
==============

The routing stage was changed to hold every routed signal net as
special wiring during a first detailed route of eight passes (its
segments, vias and the router's patches, the last read from the wire's
opcodes), except nets with a Metal1 or Metal2 shape within 0.3 um of a
pin that the router must reach. After that held run the nets get their
wires and guides back and a free run routes to the end and repairs
antennas. The attempts that it took to run this are listed below, each
with what it showed.

.. table:: Attempts of the held routing stage

   =======================================  ================================================
   Attempt                                  Result
   =======================================  ================================================
   holds, access points in the same run     held run 64 markers after 13 passes, then
                                            stopped; a second attempt ended in DRT-0300
                                            (preferred access point not found) at the
                                            write-back
   pin_access first, same session           the router kept the design that pin_access
                                            read, holds left out: the held nets came back
                                            routed
   access points in a session of their      held run fine (72,305 nets held, 79 markers
   own, -no_pin_access in the held run      after 8 passes); after release 158 to 166
                                            markers that the free run did not clear, the
                                            held nets having no guides and, first, no
                                            patches among their held shapes
   guides kept on the held nets             DRT-0053 in the first pass
   guides given back after the held run,    DRT-0215 and DRT-0218 (guide not connected):
   free run in the same session             the router kept the held run's design, in
                                            which those nets were special
   free run in a session of its own         7_2_route: 79 markers after the held run, 26
                                            at the start of the free run, 0 after 4
                                            passes, one antenna round; 7_4_route stopped
                                            on DRT-0206, a clock trunk net that the free
                                            run routed again with its guides
   clock nets of the double-width rule      7_4_route: 60 markers after the held run, 0
   get no guides back (test h1)             after the free run, antenna check clean
   =======================================  ================================================

3 Results
=========

Test h1 is the held routing of the last row in both routing stages,
with the repair round of run eco_route_inplace between them. Test h4
held every routed net in the first routing stage, none left free beside
pins. The table gives the flow's extraction at slow and fast with
propagated clocks, as for run eco_route_inplace, and the count of nets
routed in 7_1_patch whose wires differ after the first routing stage.

.. table:: Held routing against run eco_route_inplace

   ======================  ============  ============  ============
   Figure                  inplace       h1            h4
   ======================  ============  ============  ============
   7_2: wires moved        571 nets      757 nets      490 nets
   7_2: setup WNS          -0.060 ns     -0.069 ns     -0.188 ns
   7_2: changed endpoints  -0.024 ns     -0.030 ns     +0.018 ns
   7_2: register hold      -0.118 ns     -0.137 ns     -0.114 ns
   Final: setup WNS        -0.100 ns     -0.074 ns     not run
   Final: ack_rdata[29]    -0.038 ns     +0.059 ns     not run
   Final: register hold    +0.037 ns     +0.007 ns     not run
   ======================  ============  ============  ============

In h1 the 1,178 nets left free beside pins include the leaf clock net
clknet_1_1__leaf_clock_tap_north_east_net (+46 fF) and nets of the BIST
controller, which the free run moved; h1 moved more wires than the
in-place stage. The h4 held run ended with 1,881 markers, which the free
run cleared by moving 490 nets, among them the BIST controller's, whose
path to fail[9] fell to -0.188 ns. After h1 the final database fails
setup on hist1 A_MEN alone (read_pointer[1], -0.074 ns), where seven
nets of the path read 1.5 to 6.6 fF more than on the 1.0 sign-off
parasitics.

Sign-off then checked the final database of h1 alone (finish stage run
by hand in the test folder):

.. code-block:: text

   signoff run signoff/sdu_chip_eco.toml -D results=build/ecotest_h1 -j 8 \
     --only routing,frozen,goals,slack,electrical,clocks --out build/signoff/eco_hold_h1

It read frozen 7 of 7, electrical 28 of 28 and clocks 27 of 27. Slack
failed at -0.0736 ns on the A_MEN path in func and bist, the flow's
figure. Routing failed: clock_trunk_6_net and clock_branch_west_net are
open, with two Min_Area markers each on Metal4 and Metal5 and one
Metal4 spacing marker. Their guides had been given back after the held
run of the first routing stage, before the last row of the table above,
and the free run routed them again, as the in-place stage had before
they were held. nets_rerouted read 5,211 against the bound of 2,970
(run eco_route_inplace: 4,765). The goals' bench and die figures were
not measured in this partial run.

4 Repair with margin
====================

Two more tests followed. Test h5 took the first routing stage of h1
and ran the repair round of test m8 (run eco_route_inplace, section 3:
surplus hold delay cells on paths under 0.4 ns traded for faster ones,
gates of paths under 0.2 ns free to take another size in place,
placement estimates for the changed nets), then the held routing with
the clock nets of the double-width rule left without guides, and the
finish stage. Test h6 held only the clock nets (3,539 nets of signal
type CLOCK) in the first routing stage, with the same repair round to
follow. The results are listed below.

.. table:: Tests h5 and h6

   =====  ==========================================  =================================================
   Test   Step                                        Result
   =====  ==========================================  =================================================
   h5     repair round                                18 of 19 delay cells traded, 66 nets and 62 gates
                                                      freed, 20 start cells sized, none back for room,
                                                      estimated WNS +0.191 ns, 499 nets to route
   h5     7_4_route                                   73,273 nets held, 92 markers after the held run,
                                                      0 after the free run, antenna check clean
   h5     finish (flow view)                          setup WNS +0.009 ns, TNS 0; register hold
                                                      -0.005 ns (1 input); clock skew 0.715 ns slow
                                                      and 0.368 ns fast; the two open clock nets of h1
                                                      stay, as its first routing stage does
   h6     7_2_route                                   212 markers after the held run; the free run
                                                      stayed at 157 to 159 (135 Metal2 shorts), clock
                                                      wires over the pins of new cells; stopped
   =====  ==========================================  =================================================

Test h5 is the first final database of the ECO with setup met in the
flow's extraction, which has equalled sign-off's on every database it
was compared on (-0.100 in run eco_route_inplace, -0.0736 in h1). Its
hold misses by 5 ps at one input, and its first routing stage predates
the fix for the clock nets. Test h6 shows that new cells stand under
clock wires, so clock nets cannot be held unless the patch stage places
new cells clear of them.

The scripts of h5 are committed as a variant that the default stages do
not use: make ECO_VARIANT=held runs flow/sdu_chip/eco_held.tcl for both
routing stages (with flow/sdu_chip/eco_access.tcl and
flow/lib/eco_hold.tcl) and flow/sdu_chip/eco_repair_trade.tcl for the
repair round. The variant as committed has not run from the patch stage
to the end. Its first routing stage then ran under make in the
development build (make eco-route ECO_VARIANT=held with ECO_START at the
1.0 final database): 1,668 s, 79 markers after the held run, 0 after
the free run and a first antenna round, 36 and then 0 after a second,
antenna check clean. It moved the wires of 1,566 of the 73,483 nets
routed in 7_1_patch (h1: 757), the antenna rounds included. Four of the
eleven trunk and branch nets of the double-width rule
(clock_trunk_5_net, clock_trunk_7_net, clock_branch_west_net and
clock_branch_east_net) have other wires than in 7_1_patch although they
got no guides back, so the free run still routes them again; whether
they are open was not checked. The variant is not ready for a release
run.

5 Conclusion
============

Held routing reduces the loss on ack_rdata[29] but does not close
setup, and the number of moved wires depends on which nets stay free
rather than on the holding, while the free run moved more nets in all
than the in-place stage. The wires that move are those beside the new
cells, which the router must reach, so the paths to protect need margin
before routing, as the delay-cell trade of h5 gave them. The default
stages are unchanged.
