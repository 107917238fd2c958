==================================================
Run diode_settle: one diode per SRAM pin, in reach
==================================================

Run eco_close left diodes gathered on crowded SRAM nets: on its 1.0
database 1,298 diodes of the flow served no pin, the net of hist1 B_MEN
and B_WEN carried ten of them over 150 um, and nine SRAM input slews
were over their limit at slow (33 pins on 1.1). This run rebuilt the
1.0 database from the floorplan with the diode steps of doc/plan.rst,
section 10 (commit c25bc3c), and the ECO from it, in the development
build on 8 threads. Its sources are those of this record's commit.

1 Check on the earlier databases
================================

The finish stage's new faults were first run on the final databases of
run eco_close (finish.tcl in a scratch folder, with those databases as
its start). Both fail, as the table below gives.

.. table:: Finish checks on the databases of run eco_close

   =======  ============  ======================================  ========
   Release  Idle diodes   Pins over their slew or capacitance     Verdict
   =======  ============  ======================================  ========
   1.0      1,298         9 (worst hist1 B_DIN[7] 0.872 ns)       fails
   1.1      1,662         33 (worst hist1 B_MEN 0.947 ns, hist3   fails
                          A/B_BIST_CLK 0.444 ns, u_bist
                          fanout12803 318 fF)
   =======  ============  ======================================  ========

The flow's extraction reads the same nine 1.0 pins as sign-off's
electrical check of run eco_close; on 1.1 it reads 33 of sign-off's 35.
The settle step alone, run on the 1.0 database of run eco_close with its
fill cells removed, reconnected 196 diodes in place, put 41 on free
sites (26 of them by moving a cell), removed 1,061 and left every pin
with a diode within reach and the placement legal.

2 Clock skew of release 1.1
===========================

In run eco_close hist0 A_CLK was the latest clock pin of 1.1 (3.434 ns
against 3.351 ns on 1.0). Its net, clock_balance_1203_net, carried seven
diodes in the 1.0 database and ten after the ECO, which added three for
the pin whose diodes all lay beyond 40 um. The net's extracted
capacitance went from 199 fF to 219 fF (before the slow corner's 1.12
scaling). In this run the net carries one diode in the 1.0 database.

3 Release 1.0
=============

The stages of the rebuild are listed below with their diode steps
(flow_macro_diodes, then flow_settle_diodes after legalization).

.. table:: Stages of the 1.0 rebuild

   ===========  =======  ======================================================
   Stage        Time     Diodes and results
   ===========  =======  ======================================================
   3_place      115 s    2,626 placed and held, none beyond reach
   4_cts        174 s
   5_route      1,502 s  92 reconnected in place, 41 added, 2 moved, 11 idle
                         removed
   5_2_eco      2,565 s  68 reconnected, 6 added, 6 idle removed
   5_3_fix      2,117 s  2 reconnected, 35 added, 35 idle removed; register
                         clock sinks 2.863 to 3.355 ns, skew 0.492 ns
   5_4_setup    61 s     setup +0.176 ns and no pin over a limit, no sizing
   6_final      144 s    0 faults: no pin without a diode within reach, no
                         idle diode, no pin over its slew or capacitance
                         limit; setup +0.176 ns, register hold +0.095 ns
   ===========  =======  ======================================================

No stage left a pin without a site, and none moved a cell to make
room. The final database holds 3,087 antenna cells, the router's
included (4,185 in run eco_close).

4 Release 1.1
=============

The ECO was started on the rebuilt 1.0 database and did not get past
its first routing stage. The attempts are listed below.

.. table:: ECO attempts of run diode_settle

   =======  ==========================================  ===================================
   Attempt  Stage and change                            Result
   =======  ==========================================  ===================================
   1        7_1_patch as before: 1,736 cells removed,   passed; 7_2_route stopped at once:
            1,422 added, 128 diodes of removed nets     DRT-1010 on 9 free nets whose wire
            kept unconnected, 606 cells from repair     turns before an extended point
   2        the wires of all 1,521 such nets removed    held run at 42,240 violations after
            before the access points                    its first pass, stopped on open nets
                                                        (DRT-0206)
   3        only the 46 such nets that the held run     held run at 20,332, 18,089 and
            leaves free routed again, the others held   17,862 violations after three
            (commit of this record)                     passes, stopped on 197 open nets
                                                        (DRT-0206)
   =======  ==========================================  ===================================

The router writes these turns (1,521 nets, none in the 1.0 database of
run eco_close) and its reader cannot take them back: it joins the points
before and after the turn into one diagonal segment. The 7_1_patch stage
itself placed no diode beyond reach (one reconnected in place). The held
run of run rst_bound ended with 76 markers; the counts of its passes
were not kept, so the two runs are compared only by their ends. Why the
held run of attempt 3 stays near 18,000 violations (shorts on Metal3
foremost) was not traced: its DRC report and violation map were not
read. No 1.1 database, GDS or sign-off exists for this layout.

5 Sign-off of release 1.0
=========================

``make signoff-1.0`` on the rebuilt database (8 jobs, beside the ECO
attempts) read SIGNOFF FAIL: 26 checks passed, routing and drc failed,
mutants open. The results are listed below.

.. table:: Sign-off of release 1.0 in run diode_settle

   ==========  =======================================================
   Check       Result
   ==========  =======================================================
   electrical  28 of 28 passed: no pin over its slew, capacitance or
               fanout limit
   slack       60 of 60 passed: setup +0.176 ns, hold +0.089 ns
   rtl         7 of 7 passed
   lvs         26 of 26 passed
   routing     failed: Min_Area 16,214 on Metal2, 2,160 on Metal3, 722
               on Metal4; Metal2 spacing 6; one Metal2 width; top_layer
               as its pending row
   drc         failed: M2.d 61,777, M3.d 8,797, M4.d 2,859, M2.b 3,
               M2.a 2
   ==========  =======================================================

The min-area markers are new: the layouts of runs signoff_release2 and
eco_close passed both checks. They stand at short wire ends, many on
clock nets, and they are likely of one cause with the 1,521 wires that
turn just before a point with a zero extension, which this database
alone holds; that was not checked. The own checks on the same database
passed: scan shift through 4 chains of 1,974 flops, reset_x,
check_layers, check_final, check_clock (insertion 3.355 ns, skew
0.492 ns), check_current (34.3%), and on its GDS the strict antenna deck
reads no marker and TM2.bR no pair. ``make eco-route
ECO_VARIANT=inplace``, which routes every wire again, also stopped on
DRT-1010 in its first session.
