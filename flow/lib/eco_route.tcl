#==============================================================
# eco_route.tcl  Detailed routing of a repaired database
#==============================================================

# Every wire is routed again along the global routes, which keeps the
# route stage's topology for nets that no repair touched. Routing only
# the changed nets stopped on wires of untouched nets (DRT-1010,
# non-orthogonal wire), and a new global route of every net lengthened
# the read-data nets into u_regs by 0.3 ns.
proc eco_route_all {stage} {
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set missing [eco_check_guides]
  if {$missing} {
    error "$missing nets have no global route"
  }
  repair_antennas $::antenna_cell -iterations $::antenna_rounds -ratio_margin $::antenna_margin
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  set drc_report $::report_dir/${stage}_drc.rpt
  set antenna_report $::report_dir/${stage}_antenna.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 0} {$antennas && $round < $::antenna_route_rounds} {incr round} {
    remove_fillers
    repair_antennas $::antenna_cell -iterations $::antenna_rounds -ratio_margin $::antenna_margin
    filler_placement $::filler_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration -verbose 1
    set antennas [check_antennas -report_file $antenna_report]
  }
  check_placement -verbose
  flow_save $stage
  puts "route: [flow_count_markers $drc_report] DRC markers after $stage, antenna check [expr {$antennas ? "failing" : "clean"}]"
}
