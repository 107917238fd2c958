#==============================================================
# route.tcl  Global route, antennas, fill cells, detailed route
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
flow_load_corners 4_cts
set_dont_use $synth_dont_use

#--------------------------------------------------------------
# Global route
#--------------------------------------------------------------
# The stage stops on any overflow: detailed routing of a congested
# design runs for hours and ends dirty.
pin_access
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt \
      -congestion_iterations 50 -verbose} message]} {
  flow_save 5_1_grt_failed
  error "global route failed: $message (see $report_dir/congestion.rpt)"
}
puts "route: global route without overflow"

# Repair with routed wire loads. Nets that detour around the SRAMs come
# out far longer than placement estimated, so slew and setup are repaired
# first, then hold at both corners, then setup where hold buffers took
# it. The changed nets are routed again. Sign-off's slow corner scales
# the extracted capacitance by 1.12, which read about 0.4 ns worse than
# the global-route estimate, so setup is repaired with a margin.
set grt_setup_margin_ns 0.2
global_route -start_incremental
estimate_parasitics -global_routing
flow_report_timing 5_1_grt_before global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin_ns -repair_tns 100 -max_utilization 75 \
  -sequence unbuffer,sizeup,swap,buffer,clone
repair_timing -hold -hold_margin $hold_margin_ns -max_utilization 75
repair_timing -setup -setup_margin $grt_setup_margin_ns -max_utilization 75 -sequence sizeup,swap,buffer
set_case_analysis 0 [get_ports scan_en]
flow_macro_diodes 1
detailed_placement
flow_settle_diodes 1
global_route -end_incremental

# Antennas: diodes beside the inputs that break the ratio, then the
# router's own check
repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/antenna_grt.rpt

estimate_parasitics -global_routing
flow_report_timing 5_1_grt global_routing
flow_report_register_hold 5_1_grt
write_guides $build_dir/route.guide
flow_save 5_1_grt

#--------------------------------------------------------------
# Fill cells
#--------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

#--------------------------------------------------------------
# Detailed route
#--------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Long routed nets can break the antenna ratio where the global routes did
# not. Diodes go in beside them, with the fill cells lifted for room, and
# the changed nets are routed again.
set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
for {set round 0} {$antennas && $round < $antenna_route_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
}
check_placement -verbose
flow_save 5_route
puts "route: [flow_count_markers $report_dir/route_drc.rpt] DRC markers, antenna check [expr {$antennas ? "failing" : "clean"}]"

#--------------------------------------------------------------
# Timing with extracted parasitics
#--------------------------------------------------------------
# The timer reads the extraction back from SPEF. Both corners get the
# one nominal extraction, so hold at the fast corner is an estimate.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
flow_report_timing 5_route extracted
flow_report_register_hold 5_route
flow_report_clock 5_route {slow fast}
