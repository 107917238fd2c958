#==============================================================
# eco_setup.tcl  Setup sizing on the fixed routed database
#==============================================================
# The detour round of the fix stage moves wires that its setup check
# has already read: in run macro_diodes setup went from +0.083 ns after
# the fix stage's first routing to -0.132 ns after its second, on the
# BIST write data broadcast to the SRAMs. Gates are sized here on the
# extracted wires when setup is under the floor, and the changed nets
# are routed again. Slew and capacitance are repaired in the same round
# when a pin is over its limit.
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
flow_load_corners 5_3_fix
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set eco_setup_floor_ns  0.05
set eco_setup_margin_ns 0.15
set eco_hold_margin_ns  0.10

eco_read_corners 5_4_setup_before
flow_report_timing 5_4_setup_before extracted
flow_report_register_hold 5_4_setup_before
set setup [sta::worst_slack -max]
# Pins over their slew or capacitance limits on the extracted wires of
# the diodes that the fix stage placed last
set electrical [flow_check_electrical]
if {$setup < $eco_setup_floor_ns || $electrical} {
  remove_fillers
  global_route -start_incremental
  set before [eco_cells]
  set nets_before [eco_nets]
  unset_case_analysis [get_ports scan_en]
  if {$electrical} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin $eco_setup_margin_ns -max_utilization 75 -sequence sizeup,swap
  repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization 75
  set_case_analysis 0 [get_ports scan_en]
  flow_macro_diodes 1
  detailed_placement
  flow_settle_diodes 1
  flow_report_timing 5_4_setup_repair extracted
  puts "eco: [eco_count_changed $before] cells added, resized or moved"
  set unrouted [eco_unroute_changed $before $nets_before]
  global_route -end_incremental
  puts "eco: $unrouted nets with new global routes"
  eco_route_all 5_4_setup
  eco_read_corners 5_4_setup
} else {
  puts [format "eco: setup %.3f ns and no pin over its limits, no sizing" $setup]
  flow_save 5_4_setup
}
flow_report_timing 5_4_setup extracted
flow_report_register_hold 5_4_setup
flow_report_clock 5_4_setup {slow fast}
