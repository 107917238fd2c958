#==============================================================
# eco_repair.tcl  Repair round of the ECO on extracted parasitics
#==============================================================
# Global-route estimates read the new cones about 0.7 ns better than
# extraction (hbank1 read_data[25]: +0.601 estimated, -0.076 extracted),
# and the first hold repair leaves the SRAM write data short. This round
# reads the routed patch with sign-off's corner scaling and repairs setup
# and hold on the cones' nets and cells, with every other start cell and
# net held. Its parasitics come from extraction alone: a global-route
# estimate in the same session stopped the repair with EST-0104.
# Changed nets lose their wires and get global routes for the next
# routing stage.
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/eco_round.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
set start $::env(ECO_FROM)
set stage $::env(ECO_STAGE)

flow_load_corners $start
set_dont_use $synth_dont_use
set block [ord::get_db_block]

source $::env(ECO_CONES)
set endpoint_pins {}
foreach entry $eco_endpoints {
  lassign $entry inst_name pin
  lappend endpoint_pins [get_pins $inst_name/$pin]
}

proc eco_endpoint_slack {label} {
  set setup 1e9
  set hold 1e9
  foreach pin $::endpoint_pins {
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack ne "INF"} {
        set $kind [expr {min([set $kind], $slack)}]
      }
    }
  }
  puts [format "eco %s: changed endpoints setup %.3f ns, hold %.3f ns (slow and fast)" $label $setup $hold]
}

eco_extract_apart $start
flow_report_timing ${stage}_before extracted
flow_report_register_hold ${stage}_before
eco_endpoint_slack "$start extracted"

#--------------------------------------------------------------
# Repair
#--------------------------------------------------------------
set start_cells [eco_read_list $build_dir/eco_start_cells.txt]
set ::flow_diode_keep $start_cells
set free_nets   [eco_read_list $build_dir/eco_free_nets.txt]
set free_cells  [eco_read_list $build_dir/eco_free_cells.txt]
set start_nets  [eco_read_list $build_dir/eco_start_nets.txt]

# Unchanged paths that miss setup on the routed patch (the router moves
# neighbours of the changed nets) get their nets freed for buffering.
# Their cells stay held: a start cell that took another size would
# overlap its locked neighbours.
proc eco_failing_nets {margin} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return $nets
}
set path_nets [eco_failing_nets 0.05]
set free_nets [dict merge $free_nets $path_nets]
puts "eco: [dict size $path_nets] nets of paths under 0.05 ns freed for buffering"

# Slew and capacitance first, then setup and hold, then slew again where
# hold delay cells drive SRAM inputs. The changed nets get new global
# routes for the routing stage.
set cells_before [eco_cells]
set nets_before  [eco_nets]
remove_fillers
global_route -start_incremental
set held [eco_hold_start $free_nets $free_cells $start_cells $start_nets]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
repair_design -slew_margin 10 -cap_margin 10
eco_release $held
flow_macro_diodes 1
set locked [eco_lock_start $start_cells]
detailed_placement
flow_settle_diodes 1
eco_unlock $locked
check_placement -verbose
puts "eco: [eco_count_changed $cells_before] cells added or resized by the repair round"

set unrouted [eco_unroute_changed $cells_before $nets_before]
global_route -end_incremental
puts "eco: $unrouted nets unrouted for the routing stage"
flow_save $stage
