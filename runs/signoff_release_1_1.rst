=============================================
Run signoff_release_1_1: release 1.1 run
=============================================

This is the release run of release 1.1. ``make signoff`` ran in a fresh
clone of commit 88b3ebb whose build/ linked to an empty folder under
/var/cache, from 23:07 to 05:48 (23,979 s). It built the 1.0 database from rtl/
(synthesis to the finish stage), the patched copy of the sources, its
synthesis and the cones, the four ECO stages, the ECO's finish stage
and GDS, and then ran ``signoff run signoff/sdu_chip_eco.toml -j 8
--record`` with the own checks on the ECO database. Every stage ran on
8 threads.

When the run reached the ECO stages (01:28), the 1.0 stages of its
build folder were copied into the build folder of a second clone of the
same commit. There ``make signoff-1.0 SIGNOFF_JOBS=6`` built the 1.0
GDS (its content stamps found every earlier stage up to date), signed
off the 1.0 configuration and ran the own checks on the 1.0 database,
beside the ECO stages and the first part of the ECO's sign-off. A
memory sampler (every 30 s) ran beside both.

The first start of this run, from commit d1172a3, was stopped after
three minutes, before any ECO stage: in a clean build the patch stage's
content stamp named the cones file without making it, so make would
have stopped there. Commit 88b3ebb makes the cones a prerequisite of the
patch stage; a scratch clone then built the patched sources, their
synthesis, the cones and the patch stage from an empty build folder.

.. code-block:: text

   SIGNOFF OPEN sdu_chip_eco (not signed off): 26 passed; open: mutants, routing, goals; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL sdu_chip (not signed off): 25 passed; failed: rtl; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

1 Stages
========

The stages and their times are listed below, with the lines that each
stage prints.

.. table:: Stages of run signoff_release_1_1

   ===========  =======  ====================================================
   Stage        Time     Lines
   ===========  =======  ====================================================
   1_synth      32 s     1.0 sources
   2_floorplan  5 s
   3_place      111 s
   4_cts        221 s    hold at the registers +0.050 ns
   5_route      1,923 s
   5_2_eco      2,692 s  hold at the registers +0.082 ns
   5_3_fix      3,267 s  setup +0.139 ns, register hold +0.100 ns; clock
                         after trim 2.841 to 3.285 ns, skew 0.444 ns
   6_final      183 s    0 faults, setup +0.139 ns
   eco 1_synth  39 s     patched sources
   eco cones    --       256 endpoints, 1,422 cells in four scopes
                         (357, 355, 355, 355)
   7_1_patch    99 s     1,762 cells and nets removed, 1,422 added, within
                         59.8 um of their starts; 431 nets with new global
                         routes; 666 cells added or resized by repair
   7_2_route    1,693 s  72,327 nets held, 76 markers after the held run,
                         0 after the free run, antenna check clean
   7_3_repair   390 s    extracted before repair: setup -0.273 ns, register
                         hold -0.127 ns; 22 of 23 delay cells traded, 66
                         nets and 62 gates freed, 67 SRAM write data
                         drivers sized to 2, 562 cells added or resized,
                         937 nets to route
   7_4_route    2,311 s  72,222 nets held, 104 markers after the held run,
                         0 after the free run, antenna check clean
   eco 6_final  184 s    0 faults, setup +0.199 ns, register hold +0.075 ns
   eco 6_gds    1,988 s  GDS, seal ring and fill
   sign-off     8,497 s  ``signoff run`` with 8 jobs, then the own checks
   ===========  =======  ====================================================

The 1.0 stages read the same figures as run signoff_release2 (setup
+0.139 ns, register hold +0.100 ns at the last fix, skew 0.444 ns on the
stage's own view).

2 Release 1.0 configuration
===========================

``make signoff-1.0 SIGNOFF_JOBS=6`` in the second clone built the 1.0
GDS from 01:28 (6_gds 1,967 s), ran ``signoff run signoff/sdu_chip.toml -j
6 --record`` from 02:01 to 04:24 (8,601 s) and then the own checks on
the 1.0 database. The ECO stages, the ECO's GDS and, from 03:20, the
ECO's sign-off with 8 jobs shared the machine with it; the load average
stayed near 8 and at least 14 GB of memory stayed free. The verdict:

.. code-block:: text

   SIGNOFF FAIL sdu_chip (not signed off): 25 passed; failed: rtl; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure of the 1.0 configuration equals run signoff_release2: setup
+0.139 ns (func, slow), hold +0.079 ns (shift, fast), electrical 28 of 28,
IR 0.471%, power 96.96 mW, 55,759 cells, bench 16 of 16 (event 448
cycles, latency 737 cycles), coverage 100% of lines and 99.88% of
branches, gatesim 22 of 22, equiv 6 of 6, crossings 18 of 18, LVS 26 of
26, DRC 3 of 3, mutants 23 of 30 and control 19 of 20 (pending row),
routing 5 of 6 (top_layer, pending 'tool:' row). lock is not applicable
in a clone outside the project's workspace, where the locked set is not
present.

The rtl check failed as in run signoff_clean_clone:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 7547 s
           fail registers: 90 of 7952 registers' next states differ from the RTL: u_core.u_hbank1.queue_entry[0][8], ... and 85 more
           fail macros: 10 of 2336 macro inputs differ from the RTL: u_core.u_mtx2.u_macro/A_MEN, u_core.u_mtx2.u_macro/A_REN, ... and 5 more
           note: 12 registers of the RTL have no partner: u_core.inc_addr[17], u_core.u_path.u_event_buffer.read_q[2], ... and 7 more
           note: 6 registers of the final netlist have no partner: u_core.u_path.u_unmix.late_q[0], ... and 1 more

The check's folder shows its start at 02:01:51, Yosys's own reader
stopping at 02:02:14 on the for-loop of sdu_gate_engine.v:93, the reading
as written ending without an error at 02:24:54 (23 minutes after the
start), and the optimised reading written at 04:04:57, 123 minutes after
the start, whose unpaired registers fill points.txt. The folder holds no
other file of the reading as written, so it does not show why the check
moved on. With patience 16 the full sign-off rtl_patience of the same
database, with nothing beside it, passed the check on the reading as
written; in run eco_held_sized the check passed 5,902 s into the run.
This run put two sign-offs side by side, which the plan's release run
does not.

The own checks on the 1.0 database passed, with the figures of run
signoff_release2: scan shift through 4 chains of 1,974 flops (600 bits
each at 25 MHz), reset_x (11 control outputs known for 600 cycles),
check_clock (insertion 3.285 ns, skew 0.496 ns), check_current (35.3% on
the Metal1 rails), check_layers and check_final (utilization 0.591). The
whole target took 11,993 s.

3 Release 1.1 configuration
===========================

The ECO's sign-off ran from 03:20 to 05:42 (8,497 s) with 8 jobs;
until 04:24 the 1.0 configuration's sign-off ran beside it. Its verdict:

.. code-block:: text

   SIGNOFF OPEN sdu_chip_eco (not signed off): 26 passed; open: mutants, routing, goals; not applicable: lock, rebuilt, levels, faults, record

The checks and their figures are listed below.

.. table:: Checks of run signoff_release_1_1, release 1.1

   ===========  =======  ==================================================
   Check        Status   Figure
   ===========  =======  ==================================================
   slack        pass     60 of 60: setup +0.199 ns (func, slow), hold
                         +0.075 ns (func and shift, fast)
   electrical   pass     28 of 28
   clocks       pass     27 of 27
   frozen       pass     7 of 7: cells_added 1,756, cells_removed 1,762,
                         cells_resized 25, cells_moved 0
   goals        open     6 of 7: nets_rerouted 5,479 against 2,970
                         (pending row); cells_added 1,756 of at most
                         2,318, cells_removed 1,762 of 1,762, cells_moved 0
   equiv        pass     6 of 6
   rtl          pass     7 of 7, 6,927 s into the run
   bench        pass     17 of 17 with the saturate run; event 448 cycles,
                         latency 737 cycles
   gatesim      pass     24 of 24
   coverage     pass     21 of 21, 100% of lines, 99.88% of branches
   mutants      open     22 of 30 (pending row), control 18 of 20
   size         pass     56,191 cells, 7,896 registers
   drc, lvs     pass     3 of 3 and 26 of 26, with seal ring and fill
   antenna      pass     1 of 1
   routing      open     5 of 6, top_layer, the 'tool:' row of release 1.0
   ir, power    pass     IR 0.471% on VDD (at most 1.6%), 96.96 mW
   others       pass     design, structure, crossings (18 of 18),
                         placement, macros, grid, corners, parasitics,
                         sdc, constrained, exceptions
   ===========  =======  ==================================================

The frozen figures against the goals of the plan (doc/plan.rst, section
12.3): 1,756 cells added (bound 2,318), 1,762 removed (1,762), 0 moved
(0), 25 resized, and 5,479 nets rerouted against the bound of 2,970,
which stays on its pending row (eco_held_sized: 5,353). The placed cell
area is 1,185,302 um2 against 1,188,250 um2 in release 1.0.

The mutants check caught 22 of 30 over all modules, one fewer than in
runs eco_route_inplace, eco_held_signoff and eco_held_sized: mutant 29
(sdu_asinh.v:353, slope0[0] stuck at 1 in 'slope0 ^ slope1') survived,
where the earlier runs had proved it equivalent (2 proved equivalent
there, 1 here). Why the proof did not settle it in this run is not
known; the check's folder was not read further. The control mutants
read 18 of 20 as before (96 and 108 survive).

The electrical check, which failed in run eco_held_sized on hist1
B_DIN[14] (0.652 ns against 0.595 ns), passed 28 of 28: the repair round
sized 67 drivers of the histogram macros' write data to size 2.

4 Changed paths
===============

The worst slack of the 256 changed endpoints (the write-history
registers read_data of the four banks and the write data of the four
histogram macros) and of every other endpoint is listed below, before
the ECO (the 1.0 configuration of this run) and after it, from the two
sign-offs' timing tables (scripts/eco_slack.py; func and bist read the
same). The fell column counts the changed endpoints whose slack went
down.

.. table:: Worst slack of the changed endpoints, run signoff_release_1_1 (ns)

   =====  ======  =====  =======  =======  ====  =======  =======
   Mode   Corner  Check  Changed  Changed  Fell  Others   Others
                         before   after          before   after
   =====  ======  =====  =======  =======  ====  =======  =======
   func   slow    setup  +0.139   +0.199   110   +0.166   +0.216
   func   slow    hold   +0.238   +0.305   99    +0.276   +0.276
   func   typ     setup  +3.335   +3.413   87    +1.473   +1.491
   func   typ     hold   +0.173   +0.179   114   +0.177   +0.177
   func   fast    setup  +5.054   +5.150   67    +2.173   +2.189
   func   fast    hold   +0.115   +0.084   134   +0.100   +0.075
   shift  slow    hold   +0.238   +0.305   99    +0.202   +0.215
   shift  typ     hold   +0.173   +0.179   114   +0.121   +0.129
   shift  fast    hold   +0.115   +0.084   134   +0.079   +0.075
   =====  ======  =====  =======  =======  ====  =======  =======

The changed endpoints gain 0.060 ns of setup at slow: the chip's worst
path before the ECO, hbank2 s2_hit_w2 to read_data[26] at +0.139 ns,
is among them (doc/plan.rst, section 12.1 gives what the patch adds to
it). Their hold at fast falls from +0.115 to +0.084 ns,
and the worst hold of the chip is now +0.075 ns on unchanged endpoints
(+0.079 ns before). In the shift mode the changed endpoints' setup has
more than 31 ns of slack before and after.

The own checks on the ECO database passed: scan shift through 4 chains
of 1,974 flops (600 bits each at 25 MHz), reset_x on the patched RTL (11
control outputs known for 600 cycles), check_layers, check_final
(utilization 0.590), check_clock (insertion 3.281 ns at hist0's BIST
clock pin, skew 0.498 ns, worst of the three corners; 0.441 ns at slow)
and check_current (35.3% on the Metal1 rails). ``make signoff`` ended
with exit status 0, since SIGNOFF OPEN exits 0 and every own check
passed.

5 Hand-off views
================

``make handoff HANDOFF_RUN=signoff_release_1_1`` then built the 14 views
in the run's clone in 112 s, from the ECO database and the sign-off's
parasitics. Against the 1.0 views of run signoff_release2, the pad
table and the three SDC files are the same byte for byte, the LEF keeps
its outline and pins and the Liberty files their pins, and the LEF, the
netlists, the Liberty values and the GDS differ. SOURCES names the
commit as 88b3ebb with changes, which are the sign-off's figures written
to runs/signoff.csv by --record. ``make handoff-doc`` was not run, since
release 1.1 is not signed off, and doc/integration.rst keeps the 1.0
tables.

6 Conclusion
============

The layout picture runs/sdu_chip_eco_route.png is of this run's final
database.

Release 1.1 met every timing, electrical, layout and equivalence check
in its release run and reads SIGNOFF OPEN: the three open items are the
pending rows mutants (22 of 30), routing top_layer ('tool:') and the
goal nets_rerouted (5,479 against 2,970). It is not signed off. The 1.0
configuration of the same run repeated the figures of release 1.0, and
its rtl check failed beside the ECO's sign-off and passed alone on the
same results:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 193 s

That run, ``signoff run signoff/sdu_chip.toml -j 4 --only rtl --out
build/signoff/rtl_alone`` in the second clone, ran while only the ECO's
last checks were running. The release run took 6.66 h, over the plan's
budget of 5.8 to 6.1 h, with the 1.0 sign-off beside it
(doc/plan.rst, section 12.4).
