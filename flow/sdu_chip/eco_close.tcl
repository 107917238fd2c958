#==============================================================
# eco_close.tcl  Last fixes on the routed patch (7_5_close)
#==============================================================
# Runs on the routed database of the repair round, with its extracted
# wires. The repair round sizes on wires that its routing stage then
# moves: in run extracted_sizing it read +0.201 ns before routing and
# -0.226 ns after (hbank1 read_data[15]), and the SRAM BIST address of
# hist3 lost 0.05 ns of hold. Here only the few paths that still miss
# are changed, so the routing stage that follows moves few wires:
#   - antenna diodes that the ECO added give way to the unconnected
#     diodes of the removed cones within reach of the same pins, so
#     that fewer cells are added
#   - gates that the ECO added are sized up on the extracted wires,
#     with every start cell held
#   - slew and capacitance are repaired on free nets over their limits
#   - hold is repaired on the nets of the register paths under the
#     hold margin, on placement estimates of the new nets
#   - pins without a diode within reach take one on a free site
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
set dbu   [$block getDbUnitsPerMicron]

set eco_close_setup_ns 0.3
set eco_close_hold_ns  0.05
set eco_close_free_ns  0.15
set eco_close_guard_ns 0.2

eco_extract_apart $start
flow_report_timing ${stage}_before extracted
flow_report_register_hold ${stage}_before

set start_cells [eco_read_list $build_dir/eco_start_cells.txt]
set ::flow_diode_keep $start_cells
set start_nets  [eco_read_list $build_dir/eco_start_nets.txt]
set free_nets   [eco_read_list $build_dir/eco_free_nets.txt]
set cells_before [eco_cells]
set nets_before  [eco_nets]

#--------------------------------------------------------------
# Diodes
#--------------------------------------------------------------
# A diode that the ECO added is removed when every pin of its net keeps
# a diode of its own within 10 um without it; otherwise it gives its
# net to an unconnected start diode within reach when every pin still
# has a diode of its own, and is removed.
proc eco_spare_diodes {start_cells} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_cell && [dict exists $start_cells [$inst getName]]
        && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend spares $inst
    }
  }
  return $spares
}

proc eco_reuse_diodes {start_cells} {
  set block [ord::get_db_block]
  set reach [expr {round($::macro_diode_reach_um * [$block getDbUnitsPerMicron])}]
  set spares [eco_spare_diodes $start_cells]
  set pins_of [dict create]
  foreach entry [flow_diode_pins 1] {
    dict lappend pins_of [[[lindex $entry 0] getNet] getName] $entry
  }
  set reused 0
  set redundant 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::antenna_cell || [dict exists $start_cells [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $pins_of [$net getName]]} {
      continue
    }
    # A diode that another within 10 um makes redundant goes first
    set reach_um $::macro_diode_reach_um
    set ::macro_diode_reach_um 10.0
    [$inst findITerm A] disconnect
    set missing [llength [flow_diode_missing [dict get $pins_of [$net getName]]]]
    set ::macro_diode_reach_um $reach_um
    if {$missing == 0} {
      odb::dbInst_destroy $inst
      incr redundant
      continue
    }
    [$inst findITerm A] connect $net
    lassign [flow_pin_centre [$inst findITerm A]] x y
    set near {}
    foreach spare $spares {
      lassign [flow_pin_centre [$spare findITerm A]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance <= $reach} {
        lappend near [list $distance $spare]
      }
    }
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 2] {
      set spare [lindex $candidate 1]
      [$inst findITerm A] disconnect
      [$spare findITerm A] connect $net
      if {[llength [flow_diode_missing [dict get $pins_of [$net getName]]]] == 0} {
        odb::dbInst_destroy $inst
        set spares [lsearch -all -inline -not -exact $spares $spare]
        incr reused
        break
      }
      [$spare findITerm A] disconnect
      [$inst findITerm A] connect $net
    }
  }
  puts "eco: $redundant added diodes removed beside another within 10 um, $reused gave way to unconnected\
    start diodes, [llength $spares] of those left"
}

eco_reuse_diodes $start_cells

#--------------------------------------------------------------
# Setup and hold
#--------------------------------------------------------------
# Nets of the paths under a margin, to free for the repair
# and their cells, for register and macro endpoints (paths to ports are
# passed over; one whose points the timer cannot give is counted)
proc eco_path_nets {delay margin} {
  set nets [dict create]
  set cells [dict create]
  set ports 0
  set unread 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    if {[get_ports -quiet [get_full_name [get_property $path_end endpoint]]] ne ""} {
      incr ports
      continue
    }
    if {[catch {
      set path_nets {}
      set path_cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          lappend path_nets [[sta::sta_to_db_net $net] getName]
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
          lappend path_cells [[sta::sta_to_db_inst $cell] getName]
        }
      }
    }]} {
      incr unread
      continue
    }
    foreach name $path_nets {
      dict set nets $name 1
    }
    foreach name $path_cells {
      dict set cells $name 1
    }
  }
  puts "eco: $delay paths under $margin ns: [dict size $nets] nets, $ports paths to ports passed over,\
    $unread paths not read"
  return [list $nets $cells]
}

# Start cells that a repair resized take their old cell back, since
# their places are locked
proc eco_revert_start {cells_before start_cells} {
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict exists $cells_before $name]} {
      set old [lindex [dict get $cells_before $name] 0]
      if {[[$inst getMaster] getName] ne $old} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr reverted
      }
    }
  }
  puts "eco: $reverted start cells took their old cell back"
}

lassign [eco_path_nets max $eco_close_setup_ns] setup_nets
# Hold paths are freed well above the repair's margin, since the repair
# reads the changed nets on estimates and stops on a held net
lassign [eco_path_nets min $eco_close_free_ns] hold_nets hold_cells
set free_nets [dict merge $free_nets $setup_nets $hold_nets]
# Every cell on a freed hold net is freed too: the hold repair stops
# (RSZ-3009) when the loads of a net it buffers are all held
foreach name [dict keys $hold_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      dict set hold_cells [[$iterm getInst] getName] 1
    }
  }
}

# Delay cells that the ECO added on paths under the setup margin take a
# faster one where the hold slack at their output stays over the hold
# margin; buffers that it added there take a larger size where their
# endpoint gains. Both read the extracted wires.
proc eco_close_paths {margin} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 5 \
                      -unique_paths_to_endpoint -slack_max $margin -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[get_ports -quiet $endpoint] ne ""} {
      continue
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $::start_cells [$inst getName]]} {
        continue
      }
      dict set cells [get_full_name $cell] [list [get_full_name $pin] $endpoint]
    }
  }
  return $cells
}

proc eco_close_trade {margin hold} {
  set traded 0
  set sized 0
  dict for {name pins} [eco_close_paths $margin] {
    lassign $pins out endpoint
    set cell [get_cells $name]
    set lib_cell [get_property [get_property $cell liberty_cell] name]
    if {[regexp {^sg13g2_dlygate4sd([23])_1$} $lib_cell -> step]} {
      foreach faster [lrange {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} 0 [expr {$step - 2}]] {
        replace_cell $cell $faster
        if {[get_property [get_pins $out] slack_min] > $hold} {
          incr traded
          set lib_cell ""
          break
        }
      }
      if {$lib_cell ne ""} {
        replace_cell $cell $lib_cell
      }
    } elseif {[regexp {^sg13g2_buf_([12])$} $lib_cell -> size]} {
      set best [get_property [get_pins $endpoint] slack_max]
      set keep $lib_cell
      foreach larger [lrange {sg13g2_buf_2 sg13g2_buf_4} [expr {$size - 1}] end] {
        replace_cell $cell $larger
        set slack [get_property [get_pins $endpoint] slack_max]
        if {$slack > $best + 0.001} {
          set best $slack
          set keep $larger
        }
      }
      replace_cell $cell $keep
      if {$keep ne $lib_cell} {
        incr sized
      }
    }
  }
  puts "eco: $traded added delay cells took a faster one, $sized added buffers a larger size"
}

remove_fillers
global_route -start_incremental
# Start cells are held but for those on hold paths, whose pins the hold
# buffers take; a start cell keeps its size (eco_revert_start)
set held [eco_hold_start $free_nets $hold_cells $start_cells $start_nets]
eco_close_trade $eco_close_setup_ns $eco_close_hold_ns
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $eco_close_setup_ns -sequence sizeup
report_worst_slack -max -digits 3
# Pins over their slew or capacitance limits on the extracted wires are
# repaired where their nets are free; held nets are left as they are
if {[flow_check_electrical]} {
  repair_design -slew_margin 10 -cap_margin 10
  flow_check_electrical
}
estimate_parasitics -placement
eco_read_spefs $build_dir/$start
# The hold repair stops (RSZ-3009) on a net that it would buffer while
# the net or its loads are held. That net and the cells on it are freed
# and the repair runs again, up to eco_close_hold_rounds times.
set eco_close_hold_rounds 30
proc eco_close_hold {margin guard rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    utl::teeStringBegin
    set failed [catch {repair_timing -hold -hold_margin $margin -setup_margin $guard} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      puts "eco: hold repair done, $round nets freed on the way"
      return
    }
    if {![regexp {insert_buffer failed on drvr_pin '([^']+)'} $text -> name]} {
      error "eco: hold repair stopped: $message"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
    puts "eco: hold repair stopped on $name, its net and cells freed"
  }
  error "eco: hold repair stopped $rounds times"
}
eco_close_hold $eco_close_hold_ns $eco_close_guard_ns $eco_close_hold_rounds
eco_release $held
eco_revert_start $cells_before $start_cells
report_worst_slack -max -digits 3
flow_report_register_hold ${stage}_estimate
set locked [eco_lock_start $start_cells]
detailed_placement
# Pins without a diode within reach take one on a free site, which
# moves no neighbour; idle added diodes are removed
flow_settle_diodes 1
eco_unlock $locked
check_placement -verbose
puts "eco: [eco_count_changed $cells_before] cells added, resized or moved"

set unrouted [eco_unroute_changed $cells_before $nets_before]
global_route -end_incremental
puts "eco: $unrouted nets unrouted for the routing stage"
flow_save $stage
