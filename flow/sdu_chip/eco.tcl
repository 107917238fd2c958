#==============================================================
# eco.tcl  Repair round on the routed database
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
flow_load_corners 5_route
set_dont_use $synth_dont_use
set block [ord::get_db_block]

eco_read_corners 5_2_eco_before
flow_report_timing 5_2_eco_before extracted
flow_report_register_hold 5_2_eco_before
flow_report_clock 5_2_eco_before {slow fast}

# The global routes of the routed chip are loaded, so that only the
# nets that the repair changes get new ones.
remove_fillers
global_route -start_incremental
set before [eco_cells]
set nets_before [eco_nets]

#--------------------------------------------------------------
# Balance chain ends
#--------------------------------------------------------------
# The last buffer of a balance chain drives a whole unit of flops, and a
# sg13g2_buf_4 there gave the late tail of the tree and its clock slew.
set driver [[ord::get_db] findMaster sg13g2_buf_8]
set chains 0
foreach inst [$block getInsts] {
  if {![string match clock_balance_* [$inst getName]]} {
    continue
  }
  set loads [clock_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] > 1 && [[$inst getMaster] getName] ne [$driver getName]} {
    $inst swapMaster $driver
    incr chains
  }
}
puts "eco: $chains balance chain ends made stronger"

# SRAM BIST clock pins and falling-edge registers, aligned by the tree
# script with placement estimates, are aligned again with the routed
# chip's extracted clock arrivals.
set tap_nets [lmap inst [$block getInsts] {expr {[string match clock_tap_* [$inst getName]] ? [[$inst findITerm X] getNet] : [continue]}}]
set clk_tree [concat $tap_nets [clock_downstream $tap_nets slgcp|buf]]
rename clock_delay_pins {}
interp alias {} clock_delay_pins {} eco_clock_delay_pins
puts "eco: [clock_align_bist $clk_tree] buffers on SRAM BIST clock pins"
puts "eco: [clock_align_falling $clk_tree] buffers on falling-edge clock pins"

#--------------------------------------------------------------
# Repair
#--------------------------------------------------------------
# The corner parasitics give sign-off's own worst setup slack on the
# routed chip. A margin is kept for the routing that follows.
set eco_setup_margin_ns 0.15
set eco_hold_margin_ns  0.10

proc eco_repair_func {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::eco_setup_margin_ns -repair_tns 100 -max_utilization 75 \
    -sequence sizeup,swap,buffer
  repair_timing -hold -hold_margin $::eco_hold_margin_ns -max_utilization 75
  repair_timing -setup -setup_margin $::eco_setup_margin_ns -max_utilization 75 -sequence sizeup,swap
  set_case_analysis 0 [get_ports scan_en]
  flow_macro_diodes 1
  detailed_placement
  flow_settle_diodes 1
}

# One mode's constraints replace the other's in this session: the global
# router's incremental state does not survive a second session (GRT-0183
# on the next incremental route).
proc eco_use_sdc {sdc} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  unset_case_analysis [get_ports {scan_in* scan_en test_mode}]
  flow_read_sdc $sdc
}

eco_repair_func
flow_report_timing 5_2_eco_repair extracted
flow_report_register_hold 5_2_eco_repair
puts "eco: [eco_count_changed $before] cells added, resized or moved"

# Shift-mode hold. The test clock muxes put the det_clk and spi_sclk
# flops on clk, so hold from core flops into their scan inputs is timed
# only with the shift constraints.
eco_use_sdc constraints/shift.sdc
flow_report_timing 5_2_eco_shift_before extracted
set shift_before [eco_cells]
repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization 75
flow_macro_diodes 1
detailed_placement
flow_settle_diodes 1
flow_report_timing 5_2_eco_shift extracted
puts "eco: [eco_count_changed $shift_before] cells added or moved for shift hold"

set unrouted [eco_unroute_changed $before $nets_before]
global_route -end_incremental
puts "eco: $unrouted nets with new global routes"
eco_route_all 5_2_eco_first

#--------------------------------------------------------------
# Second round
#--------------------------------------------------------------
# The repair saw the nets it made only as placement estimates, and some
# routed far longer (a sg13g2_buf_1 on 262 fF). A second round repairs
# the extracted routes of the first.
eco_use_sdc $sdc_func
eco_read_corners 5_2_eco_second
flow_report_timing 5_2_eco_second_before extracted
flow_report_register_hold 5_2_eco_second_before
remove_fillers
global_route -start_incremental
set before [eco_cells]
set nets_before [eco_nets]
eco_repair_func
puts "eco: [eco_count_changed $before] cells added, resized or moved in the second round"
set unrouted [eco_unroute_changed $before $nets_before]
global_route -end_incremental
puts "eco: $unrouted nets with new global routes"
eco_route_all 5_2_eco

eco_read_corners 5_2_eco
flow_report_timing 5_2_eco extracted
flow_report_register_hold 5_2_eco
flow_report_clock 5_2_eco {slow fast}
