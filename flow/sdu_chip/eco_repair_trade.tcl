#==============================================================
# eco_repair_trade.tcl  Repair round of ECO_VARIANT=held
#==============================================================
# As eco_repair.tcl, with three changes (runs/eco_route_inplace.rst,
# tests m2, m4 and m8; runs/eco_route_hold.rst): surplus hold delay
# cells on paths under 0.4 ns take a faster delay cell, the gates of
# paths under 0.2 ns may take another size in place, and the nets that
# the repair changes get placement estimates.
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

# Unchanged paths under the setup margin get their nets and gates freed:
# a gate may take another size in its place, and one that would then
# overlap a start cell gets its old size back (eco_keep_places).
set eco_setup_margin_ns 0.2
proc eco_failing_paths {margin} {
  set nets [dict create]
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE"
          && ![regexp {^sg13g2_(s?dfrbp|slgcp|lgcp|dll|tie)} [[$inst getMaster] getName]]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  return [list $nets $cells]
}

proc eco_keep_places {cells_before start_cells} {
  set block [ord::get_db_block]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict exists $cells_before $name]} {
      set old [lindex [dict get $cells_before $name] 0]
      if {[[$inst getMaster] getName] ne $old} {
        lappend resized $inst $old
      }
    }
  }
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / 20000}]} {$x <= [$box xMax] / 20000} {incr x} {
      for {set y [expr {[$box yMin] / 20000}]} {$y <= [$box yMax] / 20000} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set core [$block getCoreArea]
  set reverted 0
  foreach {inst old} $resized {
    set box [$inst getBBox]
    set clash [expr {[$box xMax] > [$core xMax]}]
    for {set x [expr {[$box xMin] / 20000}]} {!$clash && $x <= [$box xMax] / 20000} {incr x} {
      for {set y [expr {[$box yMin] / 20000}]} {!$clash && $y <= [$box yMax] / 20000} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach other [dict get $bins $x,$y] {
          set obox [$other getBBox]
          if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
              && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            set clash 1
            break
          }
        }
      }
    }
    if {$clash} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr reverted
    }
  }
  puts "eco: [expr {[llength $resized] / 2}] start cells took another size, $reverted of them back to the old one for room"
}


# The 1.0 hold repair left delay cells with far more hold slack than
# needed on some paths that the ECO makes miss setup (hist1 A_MEN:
# 0.49 to 1.41 ns of hold at fast after six dlygate4sd3 cells). On
# paths under the setup margin such a cell takes a faster delay cell,
# which is narrower and keeps its place, where the hold slack at its
# output stays above eco_trade_hold_ns.
set eco_trade_hold_ns 0.2
set eco_trade_margin_ns 0.4
proc eco_trade_delay {margin} {
  # Cells first: a cell change drops the timer's paths
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint \
                      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      # Ports (the sort bus) have no cell and are passed over
      if {[catch {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        set lib_cell [get_property $cell liberty_cell]
        set out [expr {[get_property $pin direction] eq "output"}]
        set name [get_property $lib_cell name]
      }]} {
        continue
      }
      if {$out && $name eq "sg13g2_dlygate4sd3_1"} {
        dict set cells [get_full_name $cell] [get_full_name $pin]
      }
    }
  }
  set traded 0
  dict for {name pin_name} $cells {
    set cell [get_cells $name]
    foreach faster {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
      replace_cell $cell $faster
      if {[get_property [get_pins $pin_name] slack_min] > $::eco_trade_hold_ns} {
        incr traded
        break
      }
      replace_cell $cell sg13g2_dlygate4sd3_1
    }
  }
  puts "eco: $traded of [dict size $cells] delay cells on paths under $margin ns took a faster one"
}

# SRAM write data: a free gate of size 1 that drives a macro's B_DIN pin
# takes size 2, before hold repair so that hold repair sees it. Routed,
# such a pin read 1.33 times its driver's slew, up to 0.652 ns against
# the macro's 0.595 ns behind a nor3_1 whose estimate had passed
# (runs/eco_held_sized.rst).
proc eco_size_sram_drivers {} {
  set block [ord::get_db_block]
  set sized 0
  foreach pin [get_pins -hierarchical */u_macro/B_DIN*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $other]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set name [get_property [get_property $cell liberty_cell] name]
      if {[regexp {^(sg13g2_\w+)_1$} $name -> base] && [get_lib_cells -quiet */${base}_2] ne ""} {
        replace_cell $cell ${base}_2
        incr sized
      }
    }
  }
  puts "eco: $sized drivers of SRAM write data took size 2"
}

set cells_before [eco_cells]
set nets_before  [eco_nets]
eco_trade_delay $eco_trade_margin_ns
lassign [eco_failing_paths $eco_setup_margin_ns] path_nets path_cells
set free_nets  [dict merge $free_nets $path_nets]
set free_cells [dict merge $free_cells $path_cells]
puts "eco: [dict size $path_nets] nets and [dict size $path_cells] gates of paths under $eco_setup_margin_ns ns freed"

# Slew and capacitance first, then setup and hold, then slew again where
# hold delay cells drive SRAM inputs. The changed nets get new global
# routes for the routing stage.
# Setup repair sizes gates and inserts no buffer: on a freed 1.0 path
# (u_regs ack_rdata[29], 400 um nets) a buffer beside the driver read
# +0.09 ns on placement estimates and -0.24 ns routed, and the path went
# from +0.111 to -0.005 ns (runs/eco_hold_margin.rst).
# Hold repair keeps eco_hold_setup_ns of setup slack on the estimate: at
# the default of 0 it put a 0.66 ns delay cell for the hist1 write data on
# the gate that it shares with hbank1 read_data[19], and the routing stage
# then moved that path by 0.26 ns to -0.143 ns (runs/eco_held_clock.rst).
set eco_hold_setup_ns 0.3
remove_fillers
global_route -start_incremental
set held [eco_hold_start $free_nets $free_cells $start_cells $start_nets]
# Setup sizing runs on the extracted wires alone, before any estimate:
# with placement estimates loaded, a resized gate's nets took estimates
# and the repair read +0.227 ns where the routed result was -0.531 ns
# (hbank1 read_data[19], runs/macro_diodes.rst).
repair_timing -setup -setup_margin $eco_setup_margin_ns -sequence sizeup
report_worst_slack -max -digits 3
estimate_parasitics -placement
eco_read_spefs $build_dir/$start
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin_ns -sequence sizeup
eco_size_sram_drivers
repair_timing -hold -hold_margin 0.1 -setup_margin $eco_hold_setup_ns
repair_design -slew_margin 10 -cap_margin 10
eco_release $held
eco_keep_places $cells_before $start_cells
report_worst_slack -max -digits 3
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
