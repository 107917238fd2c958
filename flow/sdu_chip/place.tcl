#==============================================================
# place.tcl  Global placement, scan stitching, legal placement
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/sdu_chip/scan.tcl
set_thread_count $flow_threads
file mkdir $report_dir

# The stage ends after global placement when only that is asked for.
set place_stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "detail"}]

flow_load 2_floorplan
set_dont_use $synth_dont_use

# Global placement
global_placement -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Scan chains by location, once cells have their places
scan_stitch_chains
estimate_parasitics -placement
flow_save 3_1_global

# Flow checks
set faults 0
incr faults [flow_check_unconstrained]
incr faults [flow_check_macros]
incr faults [flow_check_supplies fixed]
puts "flow checks: $faults faults"
if {$faults} {
  error "flow checks failed: $faults faults"
}
if {$place_stop eq "global"} {
  exit
}

# Electrical repair and legal placement. The functional SDC holds scan_en
# at 0, which hides its load of every scan flop from repair, so the case
# is lifted while repairing and set again for the report.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
flow_macro_diodes 0
detailed_placement
flow_settle_diodes 0

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -max_utilization 70 \
  -sequence unbuffer,sizeup,swap,buffer,clone
flow_macro_diodes 0
detailed_placement
flow_settle_diodes 0
optimize_mirroring
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
global_connect
if {[flow_check_supplies placed]} {
  error "supply pins unconnected after placement"
}
flow_report_cells $report_dir/cells_place.rpt
flow_report_timing 3_place
flow_save 3_place

# DEF and views for the layout picture
write_def $build_dir/3_place.def
set channel [open $build_dir/lefs.txt w]
puts $channel [concat $tech_lef $cell_lef $pad_lefs $sram_lefs]
close $channel
