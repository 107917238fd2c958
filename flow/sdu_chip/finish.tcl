#==============================================================
# finish.tcl  Final checks, database, views and parasitics
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
set stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_route"}]
flow_load_corners $stage
set block [ord::get_db_block]

#--------------------------------------------------------------
# Final checks
#--------------------------------------------------------------
set faults 0
check_placement -verbose
incr faults [flow_check_macros]
incr faults [flow_check_supplies placed]
set antennas [check_antennas -report_file $report_dir/antenna_final.rpt]
if {![string is integer -strict $antennas]} {
  error "check_antennas gave no count"
}
incr faults $antennas
# A macro pin without a diode of its own on its net is a fault, and so is
# a diode that serves no pin: it only loads the net. A pin whose diode
# lies beyond the reach is counted apart: the antenna ratio in the GDS
# (make check-antenna) judges it.
set far [llength [flow_diode_missing [flow_diode_pins 1]]]
set reach $macro_diode_reach_um
set macro_diode_reach_um 1e6
set diodes [flow_check_diodes]
set macro_diode_reach_um $reach
incr faults $diodes
set idle [flow_check_idle_diodes]
incr faults $idle
puts "finish diodes: $far macro pins with their diode further than $reach um, $idle idle diodes"
# Port nets join a pad to its bond pad by overlap and have no wire.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0
      && [$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
incr faults $unrouted
puts "finish checks: $faults faults ($antennas antenna violations, $diodes macro pins without a diode,\
  $idle idle diodes, $unrouted unrouted nets)"

#--------------------------------------------------------------
# Database, DEF, netlist and parasitics
#--------------------------------------------------------------
flow_save 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef $build_dir/6_final.lef

# Extraction drops the router's patches, so it follows the writes. The
# corners scale its capacitance as sign-off does.
eco_read_corners 6_final
flow_report_timing 6_final extracted
flow_report_register_hold 6_final
flow_report_clock 6_final {slow fast}
# Slew and capacitance on the extracted wires, after the last diodes
set electrical [flow_check_electrical]
incr faults $electrical
puts "finish electrical: $electrical pins over their slew or capacitance limits"

# A failed check leaves no database behind, so the stage runs again
if {$faults} {
  file delete $build_dir/6_final.odb
  error "finish checks failed: $faults faults"
}
