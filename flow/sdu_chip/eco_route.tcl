#==============================================================
# eco_route.tcl  Shift-mode hold repair and routing of the ECO
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set_thread_count $flow_threads
file mkdir $report_dir

# In shift mode the test clock muxes put the det_clk and spi_sclk flops
# on clk, so hold from core flops into their scan inputs is timed only
# with the shift constraints. They are read in a session of their own,
# since OpenSTA cannot drop the functional ones.
set ::clock_tree_built 1
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/5_2_eco_repair.odb
flow_read_sdc constraints/shift.sdc
flow_set_parasitics
set_dont_use $synth_dont_use
set block [ord::get_db_block]

eco_read_corners 5_2_eco_shift
flow_report_timing 5_2_eco_shift_before extracted
set before [eco_cells]
repair_timing -hold -hold_margin 0.10 -max_utilization 75
detailed_placement
flow_report_timing 5_2_eco_shift extracted
puts "eco: [eco_count_changed $before] cells added or moved for shift hold"

#--------------------------------------------------------------
# Routing and fill
#--------------------------------------------------------------
# Every wire is routed again. Routing only the nets of changed cells
# stopped on wires that removed buffers had merged into one net
# (DRT-1010, non-orthogonal wire).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
if {[catch {global_route -congestion_report_file $report_dir/eco_congestion.rpt -congestion_iterations 50} message]} {
  flow_save 5_2_eco_failed
  error "global route after the repair round failed: $message"
}
repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
for {set round 0} {$antennas && $round < $antenna_route_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
}
check_placement -verbose
flow_save 5_2_eco
puts "route: [flow_count_markers $report_dir/eco_drc.rpt] DRC markers after the repair round, antenna check [expr {$antennas ? "failing" : "clean"}]"

eco_read_corners 5_2_eco
flow_report_timing 5_2_eco_shift_routed extracted
flow_report_register_hold 5_2_eco_shift_routed
