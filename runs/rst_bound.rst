=====================================================
Run rst_bound: the release of rst_n bounded to 3 ns
=====================================================

The interface specification (section 8) counts the release of rst_n from
edge 0, the first rising clk or det_clk edge at least 3 ns after rst_n
rises. Commit fda6093 bounds every path from rst_n to the first stage of
a reset synchronizer (register, core and detector domains) to those 3 ns
in the functional and BIST constraints, recovery included and clock
latency ignored; every other path from rst_n keeps the bound of one core
period. This run rebuilt both databases with it and timed them.

``make eco-finish`` ran in a fresh clone of commit fda6093 whose build/
linked to an empty folder under /var/cache, on a machine that held no
earlier build, from 14:14 to 17:42 (8 threads). Sign-off then ran on the
two final databases with ``--only`` and a folder of its own for each
reading. The "before" readings ran in a second clone of commit aff20eb
(the constraints before the change) on the same build folder, without
make.

1 Stages
========

The stages and their times are listed below. Each line equals the one
that the record of the release run signoff_release_1_1 gives for the
stage, and the sign-off figures below equal that run's, so the bound
changed nothing that the flow built: the flow's repairs act on paths
within 0.15 ns of their limit, and the paths from rst_n to the first
stages keep more than 1.5 ns under the new bound. The whole build took
12,521 s against 13,163 s in the release run; synthesis to the clock
tree took longer here, while a placement and an early sign-off of the
development build shared the machine, and the later stages less.

.. table:: Stages of run rst_bound

   ===========  =======  ====================================================
   Stage        Time     Lines
   ===========  =======  ====================================================
   1_synth      47 s     1.0 sources
   2_floorplan  13 s
   3_place      193 s
   4_cts        296 s    hold at the registers +0.050 ns
   5_route      2,282 s
   5_2_eco      2,651 s  hold at the registers +0.082 ns
   5_3_fix      2,597 s  clock after trim 2.841 to 3.285 ns, skew 0.444 ns
   6_final      152 s    0 faults, setup +0.139 ns, register hold +0.100 ns
   eco 1_synth  29 s     patched sources
   7_1_patch    79 s     1,762 cells removed, 1,422 added, within 59.8 um;
                         431 nets with new global routes; 666 cells added
                         or resized by repair
   7_2_route    1,523 s  72,327 nets held, 76 markers after the held run,
                         0 after the free run, antenna check clean
   7_3_repair   365 s    extracted before repair: setup -0.273 ns, register
                         hold -0.127 ns
   7_4_route    2,123 s  72,222 nets held, 104 markers after the held run,
                         0 after the free run, antenna check clean
   eco 6_final  160 s    0 faults, setup +0.199 ns, register hold +0.075 ns
   ===========  =======  ====================================================

2 Release 1.1
=============

``signoff run signoff/sdu_chip_eco.toml --only
timing,frozen,goals,placement,routing,record -j 7 --out
build/signoff/rst_11_after`` on the ECO's final database took 248 s:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 24 s
   PASS  frozen       7 of 7 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   28 of 28 items passed, 123 s
   PASS  slack        60 of 60 items passed, 124 s
   PASS  corners      15 of 15 items passed, 124 s
   PASS  clocks       27 of 27 items passed, 189 s
   PASS  constrained  26 of 26 items passed, 189 s
   PASS  sdc          34 of 34 items passed, 189 s
   PASS  exceptions   3 of 3 items passed, 189 s
   OPEN  routing      5 of 6 items passed, 245 s
           fail top_layer: 56 nets above Metal5: clk on TopMetal2 at 365.000 105.000 um, ...
   ERROR goals        4 of 7 items passed, 0 s
           error bench_event_cycles: this run measured no figure bench_event_cycles; ...
           error bench_sort_latency_cycles: this run measured no figure bench_sort_latency_cycles; ...
           fail nets_rerouted: 5479 (at most 2970) [open: ...]
   FAIL  record       10 of 13 items passed, 0 s
           fail excepted_endpoints: 6426, recorded as 6420 (within 0.02)
           fail exceptions: 26, recorded as 25 (within 0.02)
           fail max_delays_ns: 99.666, recorded as 96.666 (within 1.93)
   figures: ... setup_slack_ns=0.19943 hold_slack_ns=0.075091 timed_endpoints=65856 exceptions=26 excepted_endpoints=6426 max_delays_ns=99.666 multicycles=3

Setup (+0.199 ns), hold (+0.075 ns), clocks, electrical, frozen
(cells_added 1,756, cells_removed 1,762, cells_moved 0) and the cell area
read as in the release run, so no path fails and no ECO was made. The
goals check stops on the two bench figures, since the bench was not part
of this run; nets_rerouted reads 5,479 as before, on its pending row.
The routing check, tried again under signoff 1.6d, counts the same 56
port nets above Metal5 ('tool:' row). The record check failed on the
three figures that the new exception moves: one exception more, six
more excepted endpoints and 3 ns more of maximum delays. ``--only
sdc,constrained,exceptions --record`` of both configurations then wrote
the new figures to runs/signoff.csv (release 1.0: 26 exceptions, 6,422
excepted endpoints, 99.666 ns).

3 The check before and after
============================

The same final database of release 1.1 was timed with both constraint
sets (``--only slack``: 171 s with the constraints of aff20eb, and the
run above with those of fda6093). The slack at the three first stages
is listed below, in ns, for the functional mode; the BIST mode reads the
same.

.. table:: Recovery slack from rst_n to the first synchronizer stages, release 1.1

   ================================  =============  =============  ============  ============
   Endpoint (RESET_B)                Before, slow   After, slow    Before, fast  After, fast
   ================================  =============  =============  ============  ============
   u_core_reset_sync/stage_q[0]      +6.922         +1.589         +7.768        +2.435
   u_det_reset_sync/stage_q[0]       +6.925         +1.592         +7.768        +2.435
   u_reg_reset_sync/stage_q[0]       +7.433         +2.100         +8.001        +2.668
   ================================  =============  =============  ============  ============

Each slack moved by 5.333 ns, the difference between the one-period
bound (8.333 ns) and the new one (3 ns). Before the change the worst
rst_n path of these modes was +6.166 ns at slow, at an input of a gate
of the core synchronizer (u_core_reset_sync/_6_/A), timed against 8.333
ns, and the first stages were not among the paths of sign-off's path
report.
After it the worst rst_n path is the first stage of the core
synchronizer, and sign-off's path report shows the new requirement:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core/u_core_reset_sync/stage_q[0]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
                                 0.0000    0.0000 ^ rst_n (in)
        6  288.4874    0.8086    0.3642    0.3642 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        2   10.1192    0.1753    0.4069    0.7712 v u_core/_07_/Y (sg13g2_inv_1)
        3   20.1600    0.3053    0.3300    1.1011 ^ u_core/_09_/Y (sg13g2_a21oi_1)
                       0.3053    0.0011    1.1023 ^ u_core/u_core_reset_sync/stage_q[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                 3.0000    3.0000   max_delay
                                -0.3088    2.6912   library recovery time
                                           1.5889   slack (MET)

The release thus reaches the first stage 1.411 ns after rst_n rises at
the pin at the slow corner, recovery included, against the 3 ns of the
specification. Sign-off's constraints as read (effective.sdc) hold the
new set_max_delay of 3 ns to the three RESET_B pins after the change and
only the 8.333 ns bound from rst_n before it.

4 Release 1.0
=============

The rebuilt 1.0 database was timed the same way (``--only slack``, 168
and 169 s): setup +0.139 ns and hold +0.079 ns, as in run
signoff_release2, and the first stages read +6.922, +6.925 and +7.433
ns before the change and +1.589, +1.592 and +2.100 ns after it at slow.

5 Views
=======

``make eco-gds`` then built the ECO's GDS in the run's clone (1,711 s),
and ``make handoff HANDOFF_SIGNOFF=build/signoff/rst_11_after
HANDOFF_RUN=rst_bound`` the 14 views of release 1.1 in 76 s, with the
parasitics of the release 1.1 reading above. The SDC and timing model
views were also built from the same database and parasitics with the
constraints of aff20eb. The
functional and BIST SDCs differ only by the new set_max_delay of 3 ns;
the shift SDC is the same. The three timing models hold the same lines
in another order of arcs and pins, since the model writer does not keep
one order.
