==================================================
Run macro_diodes: diodes at the SRAM pins, TM2.bR
==================================================

The final GDS of release 1.1 broke two rules of the kit that sign-off
does not show. Four nets into SRAM inputs had a cumulative antenna
ratio of 222 to 253 against 200 (evbuf B_BIST_ADDR[6] and A_DLY, gmem0
A_ADDR[5], mtx2 A_BIST_ADDR[1]), counting a diode or driver only from
the layer that joins it to the gate, with the metal and gates inside
the SRAMs. TM2.bR (5 um beside a TopMetal2 line over 5 um wide, over a
run of more than 50 um) failed three times: in the 3 um gap between
the VDD and VSS rings at the south and north edges, and where the VSS
pad connection at y 787 um runs 4.31 um from a VSS strap.

``make eco-gds`` ran in the development build from an empty build
folder, from 07:24 to about 12:57 (8 threads), with two restarts of
stages described in section 3. Its sources are those of this record's
commit.

1 Changes
=========

The changes are listed below.

.. table:: Changes of run macro_diodes

   ================  ==========================================================
   Where             Change
   ================  ==========================================================
   setup.tcl         ring spacing 3 to 5 um; diode reach 40 um
   pdn.tcl           same-net TopMetal2 gaps under 5 um joined over their run;
                     a pair of different nets that close stops the floorplan
   flow.tcl          a diode of its own for every SRAM input and every cell
                     input that an SRAM output drives (flow_macro_diodes)
   place, route,     the missing diodes added before each legalization
   eco, fix stages
   eco_patch.tcl     the diode of a macro endpoint moves with it to its new
                     net
   eco_round.tcl     diodes are not held in the ECO's repairs (RSZ-3006)
   eco_setup.tcl     new stage 5_4_setup: gate sizing on the extracted
                     wires when setup is under 0.05 ns
   finish.tcl        a macro pin without a diode of its own is a fault
   check_gds.py      strict antenna deck and TM2.bR on the final GDS
   ================  ==========================================================

2 Checks of the checks
======================

Each new check failed on a bad input, as listed below.

.. table:: Bad inputs

   ===========================  ============================================
   Check                        Bad input and result
   ===========================  ============================================
   pdn_join_tm2 (floorplan)     ring spacing 3 um: VDD and VSS closer than
                                5 um at the two ring sides, stage stopped
   flow_check_diodes (finish)   2_floorplan.odb: 2,656 pins without a diode
   check_gds.py antenna         antenna_long.gds: 12 markers (Ant.b Metal2
                                to TopMetal2); antenna_diode.gds: 0
   check_gds.py tm2             tm2_close.gds: 1 marker; tm2_apart.gds: 0
   ===========================  ============================================

The kit's own TopMetal2 table (run_drc.py --table=topmetal2, with its
recommended rules) found no marker on tm2_close.gds, which is why
check_gds.py measures TM2.bR itself.

3 Stages
========

Placement added 2,626 diodes and 28 more after setup repair; each later
stage added 86 to 227 for pins whose net changed or whose diode
legalization had moved beyond 40 um (135 such pins after 5_2_eco). The
first pass ended the fix stage at setup -0.132 ns on the BIST write
data broadcast (u_bist element[2] to the SRAMs' B_BIST_DIN), after
+0.083 ns before the fix stage's detour round; the base flow without
diodes, run beside it at 4 threads, read +0.139 ns there. The new
stage 5_4_setup sized gates on the extracted wires. The first ECO pass
stopped in 7_3_repair on RSZ-3006 (a held diode on a free net). The
stage figures of the final pass are listed below.

.. table:: Stages of run macro_diodes, final pass

   ============  =======  ==================================================
   Stage         Time     Lines
   ============  =======  ==================================================
   2_floorplan   5 s      1 TopMetal2 gap joined, 0 between nets
   5_3_fix       2,192 s  setup -0.132 ns
   5_4_setup     1,052 s  setup +0.044 ns, 1,418 cells added, resized
                          or moved
   6_final       140 s    0 faults, 0 pins without a diode
   7_1_patch     121 s    1,736 cells removed, 1,422 added, 107 diodes
                          moved with their endpoints
   7_2_route     1,322 s  0 markers after the free run, antenna clean
   7_3_repair    558 s    extracted before repair: setup -1.608 ns
   7_4_route     2,282 s  0 markers after the free run, antenna clean
   eco 6_final   149 s    0 faults, setup -0.531 ns (hbank1 read_data[19])
   eco 6_gds     1,653 s
   ============  =======  ==================================================

4 Results
=========

``check_gds.py tm2`` on the ECO's final GDS read 0 markers (243
TopMetal2 polygons; one pair under 5 um over 50 um, neither over 5 um
wide). The strict antenna deck (``check_gds.py antenna``, 12 threads, about
23 minutes) on that GDS read 16 markers: four gate shapes, each from
Ant.b_Metal4 up to Ant.b_TopMetal2, the first at (2108.11, 1457.75) um.
Their nets and ratios were not read, so whether they lie under the 220
that may stand is not known. No sign-off ran on the new
databases. Release 1.1 from this flow misses setup by 0.531 ns at the
slow corner on a changed endpoint, and release 1.0 keeps +0.044 ns
against +0.139 ns before, so the diodes cost setup that the ECO's
repair round did not recover.

The frozen check's except list in signoff/sdu_chip_eco.toml names the
removed repair buffers of the release build by name. In this build the
ECO removes 1,736 cells, 14 of which (top-level hold, wire and
load_slew buffers such as hold15152 and wire14850) match no entry, so a
frozen check of this layout would fail until the list names them.
