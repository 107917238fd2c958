#==============================================================
# eco.tcl  Repair round on the routed database
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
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

#--------------------------------------------------------------
# Repair
#--------------------------------------------------------------
# The corner parasitics give sign-off's own worst setup slack on the
# routed chip. A margin is kept for the routing that follows.
set eco_setup_margin_ns 0.15
set eco_hold_margin_ns  0.10
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 -max_utilization 75 \
  -sequence sizeup,swap,buffer
repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization 75
repair_timing -setup -setup_margin $eco_setup_margin_ns -max_utilization 75 -sequence sizeup,swap
set_case_analysis 0 [get_ports scan_en]
detailed_placement
flow_report_timing 5_2_eco_repair extracted
flow_report_register_hold 5_2_eco_repair
puts "eco: [eco_count_changed $before] cells added, resized or moved"

#--------------------------------------------------------------
# Shift-mode hold
#--------------------------------------------------------------
# In shift mode the test clock muxes put the det_clk and spi_sclk flops
# on clk, so hold from core flops into their scan inputs is timed only
# with the shift constraints. Their clocks replace the functional ones
# in this session: the global router's incremental state does not
# survive a second session (GRT-0183 on the next incremental route).
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
foreach clock [all_clocks] {
  delete_clock $clock
}
unset_case_analysis [get_ports scan_in*]
flow_read_sdc constraints/shift.sdc
flow_report_timing 5_2_eco_shift_before extracted
set shift_before [eco_cells]
repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization 75
detailed_placement
flow_report_timing 5_2_eco_shift extracted
puts "eco: [eco_count_changed $shift_before] cells added or moved for shift hold"

# Changed nets get new global routes; the others keep the route stage's
set unrouted [eco_unroute_changed $before $nets_before]
global_route -end_incremental
puts "eco: $unrouted nets with new global routes"
flow_save 5_2_eco_repair

#--------------------------------------------------------------
# Routing and fill
#--------------------------------------------------------------
# Every wire is routed again along the global routes, which keeps the
# route stage's topology for nets that no repair touched. Routing only
# the changed nets stopped on wires of untouched nets (DRT-1010,
# non-orthogonal wire), and a new global route of every net lengthened
# the read-data nets into u_regs by 0.3 ns.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set missing [eco_check_guides]
if {$missing} {
  error "$missing nets have no global route"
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
