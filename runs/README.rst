==================
sdu_chip flow runs
==================

Each run of the flow that decided something has a record of its own in
this folder. The runs are listed below with the last stage they reached.
Slack is at the slow corner with the functional constraints (5% OCV,
0.25 ns setup uncertainty) and placement parasitics, with ideal clocks.
Area is the standard-cell area, buffers and ties included.

.. table:: Runs

   ==========================  =========  ========  =========  =========  ========  ===  ==========
   Run                         Stage      WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC  Area (um2)
   ==========================  =========  ========  =========  =========  ========  ===  ==========
   synth_first                 synthesis  --        --         --         --        --   813,488
   place_first, before         placement  -6.856    -1024.377  -0.480     --        --   --
   place_first, after          placement  0.243     0.000      -0.242     --        --   1,042,545
   place_first, current        placement  0.300     0.000      -0.220     --        --   1,037,467
   cts_trunk, plain tree       clock      0.110     0.000      --         --        --   --
   cts_trunk, balanced         clock      0.101     0.000      0.043      --        --   --
   route_first                 route      -0.344    -0.344     -0.049     0         0    --
   route_grt_repair, old       route      -4.300    -86.740    -0.175     0         0    --
   route_grt_repair, new       route      -1.649    -4.498     -0.141     0         0    1,158,821
   eco_first                   eco        -1.648    -11.925    -0.691     0         0    --
   signoff_full1               sign-off   -4.991    --         -0.461     0         --   --
   route_hist_south            placement  0.309     0.000      -0.188     --        --   978,488
   route_hist_south            clock      0.112     0.000      0.050      --        --   990,276
   route_hist_south            route      0.054     0.000      -0.103     0         0    --
   signoff_full2               sign-off   -0.376    -4.315     -0.282     0         41   1,166,300
   eco_signoff_parasitics      eco        -0.671    -11.037    -0.102     0         0    --
   eco_two_rounds              placement  0.265     0.000      -0.239     --        --   --
   eco_two_rounds              clock      0.106     0.000      0.050      --        --   --
   eco_two_rounds              route      -0.627    -2.011     -0.470     0         0    1,166,396
   eco_two_rounds, first       eco        -0.731    -7.959     met        0         0    --
   eco_two_rounds, second      eco        -0.161    -0.161     0.088      0         0    --
   eco_two_rounds, fix         eco        0.099     0.000      0.094      0         0    1,181,748
   signoff_full3               sign-off   0.099     0.000      0.094      0         0    1,181,750
   clock_fall_tap, halted      eco        -0.630    -19.595    -0.660     0         0    --
   clock_fall_tap              clock      0.104     0.000      0.050      --        --   --
   clock_fall_tap              route      -0.166    -0.166     -0.298     0         0    --
   clock_fall_tap, second      eco        -0.335    -1.083     0.082      0         0    --
   clock_fall_tap, fix         eco        0.103     0.000      0.087      0         0    --
   signoff_full4               sign-off   0.103     0.000      0.087      0         0    1,187,222
   clock_trim, fix             eco        0.126     0.000      0.099      0         0    --
   signoff_release             sign-off   0.126     0.000      0.079      0         0    1,188,120
   signoff_release2            sign-off   0.139     0.000      0.079      0         0    1,188,250
   signoff_clean_clone         sign-off   0.139     0.000      0.079      0         0    1,188,250
   rtl_patience                sign-off   0.139     0.000      0.079      0         0    1,188,250
   eco_patch_first             eco        -0.456    -0.533     -0.143     0         0    --
   eco_patch_first, lock       eco        -0.342    -0.385     -0.149     0         0    --
   eco_route_held, route       eco        0.083     0.000      -0.165     --        18   --
   eco_route_held, final       eco        -0.430    -0.430     0.031      --        20   --
   eco_route_inplace, 7_2      eco        -0.060    -0.085     -0.118     --        0    --
   eco_route_inplace, fin      eco        -0.100    -0.138     0.037      --        0    --
   eco_route_inplace           sign-off   -0.100    -0.138     0.037      0         0    1,184,070
   eco_route_hold, h1 7_2      eco        -0.069    -0.128     -0.137     --        0    --
   eco_route_hold, h1 fin      eco        -0.074    -0.074     0.007      --        0    --
   eco_route_hold, h4 7_2      eco        -0.188    -0.188     -0.114     --        0    --
   eco_route_hold, h5 fin      eco        0.009     0.000      -0.005     --        0    --
   eco_held_signoff, 7_2       eco        -0.068    -0.127     -0.137     --        0    --
   eco_held_signoff, fin       eco        0.192     0.000      0.049      --        0    --
   eco_held_signoff            sign-off   0.192     0.000      0.049      0         0    1,184,682
   eco_held_clock, 7_2         eco        -0.273    -0.273     -0.127     --        0    --
   eco_held_clock, fin         eco        -0.143    -0.315     0.088      --        0    --
   eco_hold_margin, fin        eco        -0.005    -0.005     0.082      --        0    --
   eco_held_sized, fin         eco        0.206     0.000      0.073      --        0    --
   eco_held_sized              sign-off   0.206     0.000      0.073      0         0    1,184,861
   eco_held_sized, din         eco        0.199     0.000      0.075      --        0    --
   signoff_release_1_1, 1.0    sign-off   0.139     0.000      0.079      0         0    1,188,250
   signoff_release_1_1, fin    eco        0.199     0.000      0.075      --        0    --
   signoff_release_1_1         sign-off   0.199     0.000      0.075      0         0    1,185,302
   rst_bound, 1.0              sign-off   0.139     0.000      0.079      --        --   --
   rst_bound                   sign-off   0.199     0.000      0.075      --        --   1,185,302
   macro_diodes, 5_3_fix       eco        -0.132    -0.929     0.069      --        0    --
   macro_diodes, 1.0 final     eco        0.044     0.000      0.081      --        0    --
   macro_diodes, 1.1 final     eco        -0.531    -2.269     0.024      --        0    --
   eco_close, 1.0              sign-off   0.044     0.000      0.081      0         0    1,208,287
   eco_close, pass 1 fin       eco        -0.226    -0.464     -0.023     --        0    --
   eco_close, pass 2 fin       eco        -0.153    -0.367     -0.015     --        0    --
   eco_close, pass 3 fin       eco        0.071     0.000      0.042      --        0    --
   eco_close                   sign-off   0.071     0.000      0.042      0         0    1,208,454
   diode_settle, 1.0 final     eco        0.176     0.000      0.095      --        0    --
   diode_settle, 1.0           sign-off   0.176     0.000      0.089      0         73k  1,202,300
   ==========================  =========  ========  =========  =========  ========  ===  ==========

The first placement row is before timing repair was added, and its area
was not recorded. The current row adds the wire loads of the flow library
and the corrected order of flops within a scan chain. The floorplan check's
own fault test is in floorplan_check. The placed layout is shown in
sdu_chip_place.png.

From the clock stage on, clocks are propagated, the slow and fast views
are loaded together, and the hold column gives register and SRAM inputs
alone. The sort bus outputs are left out of it, since the forwarded
sort_clk mixes the two corners' latencies in one session. The clock rows
use placement parasitics. The route_first row uses global-route
estimates, and the route_grt_repair and eco_first rows are extracted. Overflow is that
of global routing and DRC the router's markers after detailed routing.
The area of the final database (route_grt_repair, new) counts every
placed cell but the fill cells.
The routed layout is shown in sdu_chip_route.png.

The clock insertion delay and skew of each run are in cts_trunk and
route_grt_repair. The stage times of that final run on 8 threads were
37 s for synthesis, 7 s for the floorplan, 109 s for placement, 188 s for
the clock tree, 29 minutes for routing and 8 minutes for the finish
stage with metal fill only. The kit's full fill of the final GDS took
35 minutes. The eco_first round took 23 minutes and is not part of the
final database.

The run times of the stages on 8 threads were 33 s for synthesis, 7 s for
the floorplan, 38 s to global placement and 120 s for the whole placement
stage, so the CI flow (synthesis through global placement) takes under
two minutes.

The route_hist_south rows use the flow's nominal extraction from the route
row on. The signoff_full2 row is sign-off's own: its hold column is the
worst mode (shift), its DRC column counts the density windows of the DRC
deck, and its area is sign-off's cell area with fill cells. The
eco_signoff_parasitics row is sign-off's timing of the repaired chip, its
DRC column the router's markers.

The eco_two_rounds rows come from a rebuild at commit bad23f1 (state
machines kept in their encoding). From the route row on they use the
flow's extraction with the capacitance scaled by 1.12 at slow, as
sign-off does; the first eco row is sign-off's own timing of that round.
Their area counts every placed cell but fill, pads and SRAMs. The
signoff_full3 row is sign-off's own, with its cell area; its DRC column
is the deck's (3 of 3 items pass).

The signoff_release row is the release run of commit 44a29cf, every stage
rebuilt in a fresh clone: sign-off's own setup and hold (worst mode and
corner, hold in the shift mode at fast), its DRC column the deck's (3 of
3 items pass) and its area sign-off's cell area. Its flow stages repeated
those of signoff_full4 and clock_trim exactly. Sign-off read SIGNOFF
FAIL with electrical (one scan_en buffer in the shift mode) and rtl
failing (runs/signoff_release.rst).

The signoff_release2 row is the release run from the sources of commit
8e60e9f, which rebuilt the last-fix and finish stages on the earlier
stages of signoff_release, whose inputs were unchanged. Its columns are
read as for signoff_release. Sign-off read SIGNOFF FAIL with electrical
failing only on its stale pending row, and the check passed alone once
the row was removed (runs/signoff_release2.rst). The clock check's fix
and its figures on signoff_release are in runs/check_clock_parasitics.rst.

The eco_patch_first rows are the ECO of release 1.1 on the 1.0 final
database, extracted by the flow at the slow and fast corners in one
session. Their hold column gives register and SRAM inputs alone, as from
the clock stage on. The second row keeps every start cell locked through
routing, which made the frozen placement check pass.

The eco_route_held rows are the ECO rebuilt as four stages, with the
1.0 wires held while the changed nets are routed: the first after the
first routing stage, the second the final database after the repair
round and the second routing stage, both in the flow's extraction at
slow and fast. Their DRC column is the router's markers after its last
run, and their hold column the register and SRAM inputs alone.

The eco_route_inplace rows are the ECO with its routing in the patched
database (runs/eco_route_inplace.rst): the first after the first routing
stage, the second the final database, both in the flow's extraction at
slow and fast, and the third the full sign-off of that database, read as
for signoff_release (SIGNOFF FAIL, 24 checks passed). Their DRC column
is the router's markers, and for the sign-off row the deck's (3 of 3
items pass).

The eco_route_hold rows are tests of routing stages that hold the
unchanged wires as special wiring (runs/eco_route_hold.rst): h1 after
its first routing stage and its final database, h4 after its first
routing stage, and h5 (h1's first routing stage, the repair round with
the delay-cell trade, held routing) as its final database, all in the
flow's extraction at slow and fast, with the hold column at register
and SRAM inputs and the DRC column the router's markers. The default
stages are unchanged; h5's scripts are the variant ECO_VARIANT=held.

The eco_held_signoff rows are the variant ECO_VARIANT=held built from
the patch stage to GDS under make and signed off in full
(runs/eco_held_signoff.rst): after the first routing stage and the
final database in the flow's extraction, read as the eco_route_hold
rows, and the sign-off (SIGNOFF FAIL: 26 checks passed, clocks failed
on a clock pin slew of 151.16 ps against 150 ps at typ).

The eco_held_clock rows are the same variant with clock nets held
beside pins of unchanged cells (runs/eco_held_clock.rst), read as the
eco_held_signoff rows. Sign-off of clocks, slack, frozen and goals
alone on its final database passed clocks and failed setup at
-0.143 ns on a changed cone path; it is a partial sign-off run and has
no row above.

The eco_hold_margin row is the final database of the repair round whose
hold repair keeps 0.3 ns of setup slack (runs/eco_hold_margin.rst),
read as the eco_held_signoff rows; its sign-off was stopped. The
eco_held_sized rows are the repair round that sizes gates only
(runs/eco_held_sized.rst): the final database in the flow's extraction
and the full sign-off; the din row is the final database of the repair
round that also sizes the SRAM write data drivers (commit 1d084c7),
which has not been signed off.

The signoff_release_1_1 rows are the release run of release 1.1
(runs/signoff_release_1_1.rst): the 1.0 row is sign-off's own timing of
the 1.0 configuration on the database that the run rebuilt, the fin row
the ECO's final database in the flow's extraction, and the last row the
ECO's sign-off with its cell area.

The rst_bound rows are the timing of both final databases, rebuilt from
an empty build folder with the release of rst_n bounded to 3 ns at the
first reset synchronizer stages (runs/rst_bound.rst): sign-off's slack of
the 1.0 configuration, and the timing, frozen, placement and routing
checks of release 1.1 with its cell area. The DRC deck was not run.

Run routing_retry (runs/routing_retry.rst) ran the routing check alone
under signoff 1.6d on the 1.0 final database, for the pending top_layer
item; it is a sign-off run and has no row above.

The hold column of the macro_diodes and eco_close rows is the flow's
register hold at the fast corner, as in the rows above them. The
eco_close rows (runs/eco_close.rst) are sign-off of the 1.0 database of
run macro_diodes, the ECO's final database of each of the run's three
passes in the flow's extraction, and the ECO's sign-off of the last
pass with its cell area. The diode_settle rows (runs/diode_settle.rst)
are the finish stage of the rebuilt 1.0 database and its sign-off, whose
DRC deck read 73,438 markers, nearly all of minimum metal area.
