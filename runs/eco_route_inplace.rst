==========================================================
Run eco_route_inplace: ECO routing in the patched database
==========================================================

This record covers the ECO of release 1.1 with its routing stages
working in the patched database itself (flow/sdu_chip/eco_inplace.tcl,
doc/plan.rst, section 12.3), in place of the scratch database of run
eco_route_held. All runs used 8 threads and started from the 1.0 final
database of run signoff_release2.

1 Routing tests
===============

Run eco_route_held ended with a test that routed the patch stage's
database in place: 0 router markers, and in the routing check no
spacing violation and no short, but three clock trunk nets open. The
router had ripped up and routed again those nets, which carry the
double width and spacing rule, and a 60 um Metal5 segment of
clock_trunk_5_net was missing from its new wire. Two tests followed on
the same patch database, as listed below.

.. table:: Tests of in-place routing

   ====  ================================================  =====================================================
   Test  Setting                                           Result
   ====  ================================================  =====================================================
   1     every cell locked, fill cells, detailed_route     0 markers in 10.8 min; frozen 7 of 7, nets_rerouted
         (run eco_route_held, section 6)                   4,401; routing: 3 clock trunk nets open
   2     as 1, and the 13 nets with a non-default rule     4,611, 2,517, 2,481, 335, 59, 24, 24 and 0 markers
         held as special wiring, their own wires           in 8 passes; ``--only frozen,routing``: frozen 7 of
         detached and put back after routing               7 (cells_added 1,646, nets_rerouted 4,369), routing
                                                           5 of 6, no open net, no spacing violation, no short;
                                                           only top_layer failed
   ====  ================================================  =====================================================

The first attempt of test 2 kept the held nets' global routes and
stopped with DRT-0218 (guide not connected, core_clk); the held nets
lose their guides now. The routing check notes that it holds nets with
a non-default rule to the LEF's spacing, not to that rule's, so the
double spacing of the held clock nets is not judged by it.

2 Stages under make
===================

The four ECO stages, finish and GDS then ran as ``make signoff`` with
ECO_START set to the 1.0 final database, from commit 7861eda, which
holds the in-place routing, repair_design in the repair round and the
nets of failing unchanged paths freed for buffering. The times and
results are listed below.

.. table:: Stages of run eco_route_inplace

   ==========  =======  ==================================================================
   Stage       Time     Result
   ==========  =======  ==================================================================
   7_1_patch   80 s     1,762 cells and nets removed, 1,422 cells added, 666 cells added or
                        resized by the first repair; changed endpoints before: setup
                        +0.139 ns, hold +0.115 ns (1.0 SPEF)
   7_2_route   1,236 s  13 clock nets held; 0 markers after 8 passes, then one antenna
                        round (9 nets) routed clean; antenna check clean
   7_3_repair  203 s    extracted before: setup -0.060 ns, register hold -0.118 ns (19
                        inputs); 71 nets of paths under 0.05 ns freed; 226 cells added or
                        resized, 407 nets to route
   7_4_route   1,663 s  0 markers after 7 passes, then two antenna rounds (14 and 2
                        nets), 0 markers; antenna check clean
   6_final     178 s    0 faults (antenna, unrouted, supplies, macros); setup WNS
                        -0.100 ns, register hold +0.037 ns (0 failing); clock skew
                        0.713 ns slow, 0.399 ns fast (flow view; 1.0: 0.677 and 0.378)
   ==========  =======  ==================================================================

3 Setup of unchanged paths
==========================

The two failing paths of the final database are unchanged logic that
read well in release 1.0, in the same flow extraction, as the table
below shows.

.. table:: Failing paths of the final database, slow corner

   ======================================  =======  =======  ==========================================
   Path                                    1.0      ECO      Cause
   ======================================  =======  =======  ==========================================
   hbank1 read_pointer to hist1 A_MEN      +0.197   -0.100   a buffer_1 (fanout12530) drives eight loads
                                                             at 0.43 ns slew; the path passes six hold
                                                             delay cells of 1.0
   hbank2 read_valid to regs ack_rdata     +0.282   -0.038   read_valid's net carries 0.070 pF against
   [29]                                                      0.042, with the new cone's loads; every
                                                             later gate is slower by it
   ======================================  =======  =======  ==========================================

The repair round had freed the nets of these paths for buffering, but
the resizer buffered none of them: RSZ-0075 (makeBufferedNet failed) on
every driver, since the round reads extracted parasitics only and gives
the resizer no estimate for the nets it would change. Tests of the
repair round followed, each on the 7_2_route database of section 2 (m5
on the final database) in a test folder of its own, with the scripts
copied aside and not committed. The first three are listed below.

.. table:: Tests of the repair round

   ====  ==================================================  ====================================================
   Test  Change                                              Result
   ====  ==================================================  ====================================================
   m2    setup margin 0.2 ns; the gates of paths under it    8 gates sized up, 4 of them back to the old size for
         free to take another size in place (sizeup and      want of room; estimated WNS after repair +0.014 ns;
         buffer moves), back to the old size where it        after 7_4_route and finish: setup WNS -0.186 ns at
         would overlap a start cell                          hist1 A_MEN (flow view), worse than section 2
   m3    nets of paths under 0.3 ns at the 1.0 SPEF (215     the first routing stage held 210 nets; its markers
         nets) held as special wiring through routing,       fell to 61 after six passes and stayed there
         like the clock nets of the double-width rule        (61, 61, 61); the run was stopped in the ninth pass
   m4    placement estimates for the nets that the repair    buffering works: 4 buffers and 1 gate sized up, no
         changes, extraction for the rest                    RSZ-0075; estimated WNS after repair +0.014 ns,
         (estimate_parasitics -placement, then the SPEF      A_MEN worst, whose gates are held start cells
         files read again)
   ====  ==================================================  ====================================================

Test m2 also showed where the A_MEN path loses its slack between 1.0
and the ECO (+0.219 to -0.186 ns): 0.046 ns later launch clock, 0.028
ns later capture clock, 0.284 ns more data path delay
from higher loads (hist_a_en[1] 0.018 to 0.025 pF at the same wire
length, _1350_ 0.017 to 0.022 pF) and 0.10 ns more SRAM setup time from
the slower slew at A_MEN (0.334 to 0.452 ns). None of its nets belongs
to the cones; the router moved some of them (read_pointer[0] 63 to
72 um, hist_a_addr[12] 63 to 73 um) and routed new wires beside others.

Test m5 then took the final database of section 2 through one more
round: the repair round with the changes of m2 and m4 together (setup
margin 0.2 ns, gates and nets of paths under it free, placement
estimates for changed nets) as a stage 7_5, a third in-place routing
as 7_6 and the finish stage. The repair sized up 8 gates (3 of 6 start
cells back to the old size for room) and added 2 buffers and 2 hold
buffers, with 58 nets to route. The routing took 11 minutes, with 0
markers and the antenna check clean. The finish stage read setup WNS
-0.064 ns and register hold +0.031 ns in the flow view, better than the
-0.100 ns of section 2 but still failing.

The 1.0 hold repair had left the A_MEN path with far more hold slack
than it needs: 0.49 to 1.41 ns at fast at the outputs of its six
dlygate4sd3 cells (sign-off parasitics of section 4). Test m8 added to
the repair round of m5 (in place of a third routing stage) a trade of
such cells on paths under 0.4 ns for the faster and narrower
dlygate4sd1 or sd2 cell, kept where the hold slack at the cell's output
stayed above 0.2 ns, before any other repair. Two earlier attempts (m6,
m7) stopped on a crash in the timer's path properties after a cell
change, and on paths that they had not collected; they are not counted.
The outcome is listed below.

.. table:: Test m8

   ================================  ==============================================
   Step                              Result
   ================================  ==============================================
   repair round on 7_2_route         22 of 23 delay cells traded, 4 gates sized up
                                     (1 back for room), estimated WNS +0.102 ns,
                                     500 nets to route
   7_4_route                         0 markers after 9 passes, one antenna round
                                     (9 nets), 0 markers, antenna check clean
   finish (flow view)                setup WNS -0.091 ns, TNS -0.172 ns at hbank1
                                     read_data[27] and [31], cone paths whose launch
                                     clock arrived 0.2 ns later; register hold
                                     +0.020 ns; clock insertion up to 3.341 ns and
                                     skew 0.771 ns at slow (section 2: 3.283, 0.713)
   ================================  ==============================================

The A_MEN path passed in m8, but the cone paths of hbank1 failed behind
a later launch clock, and the clock tree's arrivals moved, which the
frozen clock_tree item and the skew limit do not allow for. The routing
of each stage moves leaf clock nets and neighbours by more than the
repair margins, so none of the tests m2 to m8 is committed.

4 Sign-off
==========

``make signoff`` went on to sign off the final database of section 2
with ``signoff run signoff/sdu_chip_eco.toml -j 8 --record`` (01:31 to
03:21, 6,557 s). The tests of section 3 ran beside it on 8 threads from
01:52 on, so the machine carried more load than a release run would.
The command read SIGNOFF FAIL: 24 checks passed, and mutants, rtl,
routing, slack, electrical and goals failed. The table below gives each
check's figure.

.. table:: Checks of run eco_route_inplace

   ============  ======  ==================================================================
   Check         Result  Figure
   ============  ======  ==================================================================
   lock          pass    1 of 1
   design        pass    14 of 14
   bench         pass    17 of 17, 448-cycle interval, 737-cycle sort latency
   coverage      pass    21 of 21
   mutants       fail    23 of 30 caught (85% needed), control 18 of 20
   gatesim       pass    24 of 24, +test=saturate on the synthesized and final netlists
   size          pass    2 of 2, 56,191 synthesized cells
   equiv         pass    6 of 6
   rtl           fail    4 of 6: 1,073 of 7,954 registers and 10 SRAM inputs differ on the
                         optimised reading; the reading as written ended after about 20
                         minutes with an empty log
   structure     pass    6 of 6
   crossings     pass    18 of 18
   frozen        pass    7 of 7: cells_added 1,702, cells_removed 1,762, cells_resized 1,
                         cells_moved 0, nets_rerouted 4,765
   placement     pass    3 of 3
   macros        pass    15 of 15
   grid          pass    11 of 11
   routing       fail    5 of 6: top_layer only (56 bond pad ports on TopMetal2), 0
                         router violations
   antenna       pass    1 of 1
   power         pass    5 of 5, 97.0 mW
   ir            pass    2 of 2, 0.471% (5.66 mV)
   drc           pass    3 of 3, seal ring and fill
   lvs           pass    26 of 26
   corners       pass    15 of 15
   parasitics    pass    3 of 3
   slack         fail    58 of 60: setup -0.100 ns at slow in func and bist,
                         hbank1 read_pointer[0] to hist1 A_MEN, 2 endpoints, -0.138 ns in
                         all; hold +0.037 ns
   clocks        pass    27 of 27
   electrical    fail    25 of 28: slew 0.617 ns at hist0 B_DIN[14] (at most 0.595) at
                         slow in every mode
   sdc           pass    34 of 34
   constrained   pass    26 of 26
   exceptions    pass    3 of 3
   goals         fail    6 of 7: nets_rerouted 4,765 (at most 2,970)
   ============  ======  ==================================================================

With --record, the command wrote the run's 18 figures to
runs/signoff.csv under sdu_chip_eco.

The seven survivors of the mutants draw over all modules are those of
release 1.0 (run mutants_fourth), none of them in the patched bank. In
the control draw, mutant 96 ('~final_count' stuck at 1 in
sdu_gate_resolve.v:121, the site of survivor 28) survived too, where
the 1.0 run caught it. signoff/pending carries the mutants and top_layer
rows over to the ECO configuration and adds the nets_rerouted goal, each
with its figure and cause.

``signoff run signoff/sdu_chip_eco.toml -j 4 --only rtl`` on the same
results afterwards (own --out, nothing else running) passed 7 of 7 in
127 s on the reading as written. This is the pattern of the 1.0 runs
before patience was raised to 16: the reading as written ends early in
a loaded full run, and the check falls back to the optimised reading.
This run's load included the test runs of section 3. No pending row is
written for rtl.

5 Own checks
============

The project's own checks ran on the final database through make
(scan-shift, reset-x, check-layers and check-final beside the sign-off,
check-clock and check-current after it, with sign-off's parasitics and
IR results). All passed, as listed below.

.. code-block:: text

   PASS scan_shift: 4 chains of 1974 1974 1974 1974 flops, latency 1973 1974 1974 1973 cycles, 600 bits each at 25 MHz
   PASS reset_x: 11 control outputs known for 600 cycles after reset
   pass  signal layers                database up to Metal5, flow setting Metal2-Metal5
   pass  utilization                  0.590 of 3863583 um2 core (band 0.50 to 0.62)
   check_floorplan: 0 failed
   PASS check_clock: clock_insertion_ns 3.288 (limit 3.5), clock_skew_ns 0.496 (limit 0.6), worst of slow, typical, fast
   PASS check_current: current_density_pct 35.3 (limit 70) on Metal1 rails, VDD Metal1 (344.55, 948.78) 0.155 mA over 0.44 um

The make rule of ``make signoff`` then waited for ever: its background
sign-off ran under the recipe's ``-e``, so the failing command ended
the subshell before it wrote its status file. The rule now clears
``-e`` in that subshell; the wait was ended by hand and the late own
checks run with ``make eco-own-late``.

6 Open
======

* Setup: the two paths of section 3 miss by 0.100 and 0.038 ns. The
  repair round cannot reach them far enough, because their gates are
  start cells held in place, and each routing stage moves leaf clock
  nets and neighbours by up to 0.2 to 0.4 ns (tests m2 to m8). Holding
  the nets of near-critical paths (m3) stopped the router. The next
  step is to hold the leaf clock nets and the critical nets through
  routing with the pins of the changed cells kept clear, so that the
  repair round's figures survive the routing.
* Electrical: one SRAM write-data pin at 0.617 ns of slew against
  0.595 ns, after the last routing stage; the repair round's
  repair_design runs before it.
* Goals: nets_rerouted 4,765 against 2,970 (pending row).
* The stage times (section 2) put the release run at about 5.9 hours
  (doc/plan.rst, section 12.4).
