#==============================================================
# eco_inplace.tcl  Routing of the changed nets in the patched database
#==============================================================
# The nets that the stage before left without wires are routed from
# their global routes in the database itself, with every cell locked.
# The other nets keep their wires where the router leaves them room.
# The trunk, branch and tap nets of the clock, which carry the double
# width and spacing rule, are held as special wiring meanwhile: routed
# again in place, three of them came out open.
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco_round.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
set from  $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
flow_load_corners $from
set block [ord::get_db_block]

#--------------------------------------------------------------
# Held clock nets
#--------------------------------------------------------------
set held [eco_hold_ndr_nets $block]
puts "eco route: [expr {[llength $held] / 2}] clock nets with a non-default rule held"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

#--------------------------------------------------------------
# Detailed route and antennas
#--------------------------------------------------------------
set drc_report $report_dir/${stage}_drc.rpt
set antenna_report $report_dir/${stage}_antenna.rpt
filler_placement $filler_cells
global_connect
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1

# Diodes beside the inputs that break the ratio, with the fill cells
# lifted for room, and the changed nets routed again (as in route.tcl)
set antennas [check_antennas -report_file $antenna_report]
for {set round 0} {$antennas && $round < $antenna_route_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}

eco_release_ndr_nets $held
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
flow_save $stage
puts "route: [flow_count_markers $drc_report] DRC markers, antenna check [expr {$antennas ? "failing" : "clean"}]"
