#==============================================================
# eco_held.tcl  Held routing of the changed nets (ECO_VARIANT=held)
#==============================================================
# The variant of eco_inplace.tcl that eco.mk runs with ECO_VARIANT=held
# (runs/eco_route_hold.rst). The nets that the stage before left without
# wires are routed from their global routes in the database itself, with
# every cell locked. Every other routed net is held as special wiring
# meanwhile (flow/lib/eco_hold.tcl), but for those beside a pin that the
# router must reach (for clock nets, pins of new cells alone). The held
# run ends after a few passes; the free run
# that follows, with every net a signal net again and the held nets'
# guides back, moves what its markers hold and repairs antennas; the
# clock nets of the double-width rule stay held through it, since
# without guides the free run still moved four of them. The router keeps the
# design that it read in a session, holds included, so access points
# (eco_access.tcl), held run and free run each have a session of their
# own: ECO_STEP=free runs the last.
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco_round.tcl
source flow/lib/eco_hold.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
set from  $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
set step  [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "held"}]
set drc_report $report_dir/${stage}_drc.rpt
set held_report $report_dir/${stage}_held_drc.rpt
set antenna_report $report_dir/${stage}_antenna.rpt
set eco_held_iterations 8

# Every cell but the fill cells, which the antenna rounds lift
proc eco_lock_all {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $::filler_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Diodes beside the inputs that break the ratio, with the fill cells
# lifted for room, and the changed nets routed again (as in route.tcl)
proc eco_route_round {drc_report antenna_report iterations} {
  global filler_cells antenna_route_rounds antenna_cell antenna_rounds antenna_margin
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 0} {$antennas && $round < $antenna_route_rounds} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    set antennas [check_antennas -report_file $antenna_report]
  }
  return $antennas
}

if {$step eq "free"} {
  #------------------------------------------------------------
  # Free run: every net a signal net
  #------------------------------------------------------------
  flow_load_corners ${stage}_held
  set block [ord::get_db_block]
  # Wires that the router cannot read back stay held through the free run
  set turns [dict create]
  foreach name [eco_turn_ext_nets $block] {
    dict set turns $name 1
  }
  puts "route: [dict size $turns] nets with a turn before an extended point held"
  set locked [eco_lock_all $block]
  set held [eco_hold_nets $block 0.3 1 {} $turns]
  remove_fillers
  set antennas [eco_route_round $drc_report $antenna_report $route_end_iteration]
  eco_release_nets $held
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  flow_save $stage
  puts "route: [flow_count_markers $drc_report] DRC markers, antenna check [expr {$antennas ? "failing" : "clean"}]"
} else {
  #------------------------------------------------------------
  # Access points, then the held run
  #------------------------------------------------------------
  exec -ignorestderr env BUILD_DIR=$build_dir ECO_FROM=$from ECO_STAGE=$stage \
    openroad -exit -no_init -threads $flow_threads flow/sdu_chip/eco_access.tcl \
    > $build_dir/logs/${stage}_access.log 2>@1
  flow_load_corners ${stage}_access
  set block [ord::get_db_block]
  set locked [eco_lock_all $block]
  set held [eco_hold_nets $block 0.3 0 [eco_read_list $build_dir/eco_start_cells.txt]]
  # Free nets whose wires the router cannot read back are routed again
  set turns 0
  foreach name [eco_turn_ext_nets $block] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr turns
  }
  puts "route: $turns free nets with a turn before an extended point unrouted"
  detailed_route -output_drc $held_report -droute_end_iter $eco_held_iterations -no_pin_access -verbose 1
  puts "route: held run [expr {[llength $held] / 3}] nets held, [flow_count_markers $held_report] DRC markers"
  eco_release_nets $held
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  flow_save ${stage}_held

  exec -ignorestderr env BUILD_DIR=$build_dir ECO_FROM=$from ECO_STAGE=$stage ECO_STEP=free \
    openroad -exit -no_init -threads $flow_threads flow/sdu_chip/eco_held.tcl \
    > $build_dir/logs/${stage}_free.log 2>@1
  set free_log [flow_read_text $build_dir/logs/${stage}_free.log]
  if {![regexp -line {^route: .*$} $free_log line]} {
    error "free run of $stage gave no result (logs/${stage}_free.log)"
  }
  puts $line
}
