#==============================================================
# flow.tcl  Procedures shared by the OpenROAD stages
#==============================================================

#--------------------------------------------------------------
# Views and databases
#--------------------------------------------------------------
proc flow_read_libs {corner} {
  foreach lib [concat $::cell_lib($corner) $::pad_lib($corner) $::sram_libs($corner)] {
    read_liberty $lib
  }
}

proc flow_load {stage} {
  flow_read_libs slow
  read_db $::build_dir/$stage.odb
  flow_read_sdc $::sdc_func
  flow_set_parasitics
}

proc flow_save {stage} {
  write_db $::build_dir/$stage.odb
}

# A constraint that matches nothing only warns in OpenSTA, so the log of
# reading the SDC is searched for it and the stage stops.
proc flow_read_sdc {sdc} {
  if {![file exists $sdc]} {
    error "constraints file $sdc not found"
  }
  set log $::report_dir/read_sdc.log
  file mkdir $::report_dir
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set text [flow_read_text $log]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^\[?(Warning|WARNING).*(not found|matched no|no objects)} $text]
  if {$unmatched} {
    error "$sdc has $unmatched constraints that match nothing"
  }
}

proc flow_read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

#--------------------------------------------------------------
# Parasitics and timing
#--------------------------------------------------------------
# Wire load per um until extraction is correlated: a minimum-width wire on
# Metal2 to Metal5 (0.49 ohm) with a 20 ohm via every 10 um for signals and
# every 20 um for the clock, and the LEF's area and edge capacitance
# (0.09 fF) doubled for neighbouring wires.
#
# Routed wires are estimated with the platform's layer values, which are
# correlated to its extraction rules. The LEF's own capacitance is about
# half of what extraction gives.
proc flow_set_parasitics {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -signal -resistance 2.5e-3 -capacitance 1.8e-4
  set_wire_rc -clock  -resistance 1.5e-3 -capacitance 1.8e-4
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Parasitics are estimated from placement or global routes, or were
# extracted before the call.
proc flow_report_timing {stage {parasitics placement}} {
  switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
  }

  set report $::report_dir/$stage.timing.rpt
  sta::redirect_file_begin $report
  puts "Corners loaded, derates and uncertainty of $::sdc_func, $parasitics parasitics"
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -digits 3
  sta::redirect_file_end
  puts "timing: wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]\
    hold [format %.3f [sta::worst_slack -min]] (report $report)"
}

# Hold at register and SRAM inputs alone. Output ports timed against the
# forwarded sort_clk are left out, since with two corners in a session
# its latency mixes them.
proc flow_report_register_hold {stage} {
  set worst 1e9
  set failing 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  puts [format "hold %s: registers %.3f ns, %d failing" $stage $worst $failing]
}

# Markers in a report of the detailed router
proc flow_count_markers {path} {
  if {![file exists $path]} {
    error "router report $path not written"
  }
  return [regexp -all -line {^\s*violation type:} [flow_read_text $path]]
}

#--------------------------------------------------------------
# Stage checks
#--------------------------------------------------------------
# Each check returns the number of faults it found and prints them.
# A port that is the source of a clock (the forwarded sort_clk) is a clock
# pin, not an endpoint without a constraint.
proc flow_check_unconstrained {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set report $::report_dir/unconstrained.rpt
  sta::redirect_file_begin $report
  check_setup -verbose -unconstrained_endpoints
  sta::redirect_file_end
  set faults 0
  foreach line [split [flow_read_text $report] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There *" $line] || $name in $sources} {
      continue
    }
    puts "unconstrained: $name"
    incr faults
  }
  return $faults
}

proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

# Before detailed placement the rows are not yet legal, so only fixed
# instances are held to the grid then.
proc flow_check_supplies {{scope placed}} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    set args [expr {$scope eq "fixed" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$args -error_file $::report_dir/grid_$net.rpt} message]} {
      puts "power grid $net: $message"
      incr faults
    }
  }
  return $faults
}

#--------------------------------------------------------------
# Cell counts
#--------------------------------------------------------------
# Units are the instances below u_core, and the blocks of u_path below that.
proc flow_unit_of {name} {
  set parts [split $name /]
  if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
    return [expr {[llength $parts] > 1 && [lindex $parts 0] eq "u_core" ? "core" : "chip"}]
  }
  if {[lindex $parts 1] eq "u_path" && [llength $parts] > 3} {
    return u_path/[lindex $parts 2]
  }
  return [lindex $parts 1]
}

proc flow_report_cells {path} {
  array set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set unit [flow_unit_of [$inst getName]]
    set name [$master getName]
    if {[regexp {^sg13g2_buf_} $name]} {
      set kind buffers
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
      set kind flops
    } else {
      set kind logic
    }
    incr count($unit,$kind)
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {$kind ne "buffers"} {
      set count($unit,area) [expr {[info exists count($unit,area)] ? $count($unit,area) + $area : $area}]
    }
    dict set units $unit 1
  }
  set channel [open $path w]
  puts $channel [format "%-24s %8s %8s %8s %12s" unit logic flops buffers area_um2]
  set total {0 0 0 0.0}
  foreach unit [lsort [dict keys $units]] {
    set row {}
    foreach kind {logic flops buffers} {
      lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    }
    lappend row [expr {[info exists count($unit,area)] ? $count($unit,area) : 0.0}]
    puts $channel [format "%-24s %8d %8d %8d %12.0f" $unit {*}$row]
    set total [lmap sum $total value $row {expr {$sum + $value}}]
  }
  puts $channel [format "%-24s %8d %8d %8d %12.0f" total {*}$total]
  close $channel
  puts [flow_read_text $path]
}

#--------------------------------------------------------------
# Corners after the clock tree
#--------------------------------------------------------------
# Hold is repaired with the slow and fast views in one session.
proc flow_load_corners {stage} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat $::cell_lib($corner) $::pad_lib($corner) $::sram_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$stage.odb
  flow_read_sdc $::sdc_func
  flow_set_parasitics
}

# Insertion delay from the clk port, and its spread, over the register
# and SRAM clock pins of clk at each corner, rising edges
proc flow_report_clock {stage corners} {
  set report $::report_dir/$stage.clock.rpt
  set channel [open $report w]
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes $corner -digits 3
    set text [sta::redirect_string_end]
    puts $channel "Corner $corner\n$text"
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\s*\n\s*([-\d.]+) skew} $text -> low high skew]} {
      close $channel
      error "clock latency report of corner $corner not understood"
    }
    puts [format "clock %s %s: insertion %.3f to %.3f ns, skew %.3f ns" $stage $corner $low $high $skew]
  }
  close $channel
}

#--------------------------------------------------------------
# SRAM antenna diodes
#--------------------------------------------------------------
# The router's antenna check sees neither the wire nor the gates inside
# an SRAM, whose own wire takes up to 41% of an input's limit, and a
# macro's driver joins its net only at the pin. So every macro input,
# and every cell input that a macro output drives, has a diode of its
# own within reach of the pin. Clock nets are left out before the clock
# tree is built.

# Pins that need a diode, each as {iterm x y}: the point for the diode,
# across the nearest macro edge and its halo, or at the cell pin
proc flow_diode_pins {clocks} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set out   [expr {round(($::macro_halo_um + 2.0) * $dbu)}]
  set pins  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
          || (!$clocks && ([$net getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]))} {
        continue
      }
      lassign [flow_pin_centre $iterm] x y
      if {[$iterm isInputSignal]} {
        set side [lindex [lsort -integer -index 0 [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out}]]]] 0]
        lappend pins [list $iterm [lindex $side 1] [lindex $side 2]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::antenna_cell} {
            lappend pins [list $load {*}[flow_pin_centre $load]]
          }
        }
      }
    }
  }
  return $pins
}

proc flow_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins matched to diodes: each diode on a net serves at most one pin
# within reach, and the match is the largest (augmenting paths per net).
# Returns {missing served}: the pin entries left without a diode, and a
# dict of the diodes that serve a pin.
proc flow_diode_match {pins} {
  set block [ord::get_db_block]
  set reach [expr {round($::macro_diode_reach_um * [$block getDbUnitsPerMicron])}]
  set by_net [dict create]
  foreach entry $pins {
    dict lappend by_net [[lindex $entry 0] getNet] $entry
  }
  set missing {}
  set served [dict create]
  dict for {net entries} $by_net {
    set diodes {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq $::antenna_cell} {
        lappend diodes [list [$inst getName] {*}[flow_pin_centre $other]]
      }
    }
    # Candidates of each pin, nearest first; pins with fewest go first
    set order {}
    set ::flow_match_cand [dict create]
    foreach entry $entries {
      lassign [flow_pin_centre [lindex $entry 0]] x y
      set near {}
      foreach diode $diodes {
        lassign $diode name dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $reach} {
          lappend near [list $distance $name]
        }
      }
      dict set ::flow_match_cand $entry [lmap item [lsort -integer -index 0 $near] {lindex $item 1}]
      lappend order [list [llength $near] $entry]
    }
    set ::flow_match_owner [dict create]
    foreach item [lsort -integer -index 0 $order] {
      set entry [lindex $item 1]
      set ::flow_match_seen [dict create]
      if {![flow_match_augment $entry]} {
        lappend missing $entry
      }
    }
    dict for {name entry} $::flow_match_owner {
      dict set served $name [lindex $entry 0]
    }
  }
  return [list $missing $served]
}

proc flow_match_augment {entry} {
  foreach name [dict get $::flow_match_cand $entry] {
    if {[dict exists $::flow_match_seen $name]} {
      continue
    }
    dict set ::flow_match_seen $name 1
    if {![dict exists $::flow_match_owner $name]
        || [flow_match_augment [dict get $::flow_match_owner $name]]} {
      dict set ::flow_match_owner $name $entry
      return 1
    }
  }
  return 0
}

# Pins without a diode of their own within reach
proc flow_diode_missing {pins} {
  return [lindex [flow_diode_match $pins] 0]
}

# Diodes of this flow (macro_diode_*) on a net that serve no pin: beyond
# the reach of every pin of their net, or a second diode of one pin.
# Diodes named in the dict keep are left out.
proc flow_idle_diodes {clocks {keep {}}} {
  lassign [flow_diode_match [flow_diode_pins $clocks]] missing served
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match macro_diode_* $name] && [[$inst getMaster] getName] eq $::antenna_cell
        && [[$inst findITerm A] getNet] ne "NULL" && ![dict exists $served $name]
        && ![dict exists $keep $name]} {
      lappend idle $inst
    }
  }
  return [list $missing $served $idle]
}

# A pin without a diode takes the nearest one within its reach that
# serves no pin: unconnected, or of this flow and idle. It changes nets
# and stays in place. Returns the pins still without one.
proc flow_diode_reconnect {missing served} {
  set block [ord::get_db_block]
  set reach [expr {round($::macro_diode_reach_um * [$block getDbUnitsPerMicron])}]
  set pool {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::antenna_cell || [dict exists $served [$inst getName]]
        || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [string match macro_diode_* [$inst getName]]} {
      lappend pool [list $inst {*}[flow_pin_centre [$inst findITerm A]]]
    }
  }
  # Nearest pairs first
  set pairs {}
  set index 0
  foreach entry $missing {
    lassign [flow_pin_centre [lindex $entry 0]] x y
    set slot 0
    foreach item $pool {
      lassign $item inst dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $reach} {
        lappend pairs [list $distance $index $slot]
      }
      incr slot
    }
    incr index
  }
  set done [dict create]
  set used [dict create]
  set count 0
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index slot
    if {[dict exists $done $index] || [dict exists $used $slot]} {
      continue
    }
    set iterm [[lindex $pool $slot 0] findITerm A]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [[lindex $missing $index 0] getNet]
    dict set done $index 1
    dict set used $slot 1
    incr count
  }
  set left {}
  set index 0
  foreach entry $missing {
    if {![dict exists $done $index]} {
      lappend left $entry
    }
    incr index
  }
  if {$count} {
    puts "diodes: $count reconnected in place to pins without one"
  }
  return $left
}

# A diode for the net: an idle one of the net from the dict of lists in
# the variable spare, or a new one. Returns {inst taken}.
proc flow_diode_take {spare_var net} {
  upvar $spare_var spare
  if {[dict exists $spare $net] && [llength [dict get $spare $net]]} {
    set inst [lindex [dict get $spare $net] 0]
    dict set spare $net [lrange [dict get $spare $net] 1 end]
    return [list $inst 1]
  }
  set block [ord::get_db_block]
  while {[$block findInst macro_diode_$::flow_diode_count] ne "NULL"} {
    incr ::flow_diode_count
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] macro_diode_$::flow_diode_count]
  [$inst findITerm A] connect $net
  lappend ::flow_diodes_added [$inst getName]
  return [list $inst 0]
}

# Adds the missing diodes at their points, for the next legal placement.
# An idle diode of the same net is moved there before a new one is made.
proc flow_macro_diodes {clocks} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set width  [$master getWidth]
  set height [$master getHeight]
  set added 0
  set moved 0
  set ::flow_diodes_added {}
  lassign [flow_diode_match [flow_diode_pins $clocks]] missing served
  if {[llength $missing]} {
    flow_diode_reconnect $missing $served
  }
  lassign [flow_idle_diodes $clocks $::flow_diode_keep] missing served idle
  set spare [dict create]
  foreach inst $idle {
    dict lappend spare [[$inst findITerm A] getNet] $inst
  }
  foreach entry $missing {
    lassign $entry iterm x y
    lassign [flow_diode_take spare [$iterm getNet]] inst taken
    incr [expr {$taken ? "moved" : "added"}]
    if {$taken} {
      lappend ::flow_diodes_added [$inst getName]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  }
  global_connect
  puts "diodes: $added added and $moved moved beside macro pins"
  return $added
}
set ::flow_diode_count 0
set ::flow_diode_keep  [dict create]

# Free sites of the rows, as occupied spans per row, for diodes placed
# straight onto a legal site. The cells in the dict skip are left out.
proc flow_site_map {{skip {}}} {
  set block [ord::get_db_block]
  set ::flow_rows [dict create]
  set ::flow_used [dict create]
  set ::flow_sorted [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::flow_rows [$box yMin] \
      [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
  }
  set ::flow_row_ys [lsort -integer [dict keys $::flow_rows]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]
        || [dict exists $skip [$inst getName]]} {
      continue
    }
    flow_site_take [$inst getBBox] [$inst getName]
  }
}

proc flow_site_take {box {name ""}} {
  flow_site_span [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
}

proc flow_site_span {x0 y0 x1 y1 {name ""}} {
  foreach y $::flow_row_ys {
    if {$y >= $y1} {
      break
    }
    if {[lindex [dict get $::flow_rows $y] 0 4] > $y0} {
      dict lappend ::flow_used $y [list $x0 $x1 $name]
      dict unset ::flow_sorted $y
    }
  }
}

# The legal site nearest the point (x, y) for a cell of the width, whose
# centre lies within the reach of the point; {} when there is none.
# Returns {x y orient distance}.
proc flow_site_near {x y width reach} {
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach row_y $::flow_row_ys {
    set segments [dict get $::flow_rows $row_y]
    set top [lindex $segments 0 4]
    set dy [expr {abs(($row_y + $top) / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    if {![dict exists $::flow_sorted $row_y]} {
      set used [expr {[dict exists $::flow_used $row_y] ? [dict get $::flow_used $row_y] : {}}]
      dict set ::flow_sorted $row_y [lsort -integer -index 0 $used]
    }
    set spans [dict get $::flow_sorted $row_y]
    set room [expr {$reach - $dy}]
    set low  [expr {$x - $room - $width / 2}]
    set high [expr {$x + $room + $width / 2}]
    foreach segment $segments {
      lassign $segment seg_low seg_high site orient
      # Gaps between the occupied spans, clipped to the segment and window
      set gap_low $seg_low
      foreach span [concat $spans [list [list $seg_high $seg_high]]] {
        lassign $span span_low span_high
        set g0 [expr {max($gap_low, $low, $seg_low)}]
        set g1 [expr {min($span_low, $high, $seg_high)}]
        if {$g1 - $g0 >= $width} {
          # Site-aligned position nearest the point within the gap
          set want [expr {$x - $width / 2}]
          set want [expr {min(max($want, $g0), $g1 - $width)}]
          set at [expr {$seg_low + (($want - $seg_low) / $site) * $site}]
          if {$at < $g0} {
            incr at $site
          }
          if {$at + $width <= $g1} {
            set distance [expr {abs($at + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
              set best [list $at $row_y $orient $distance]
              set best_distance $distance
            }
          }
        }
        set gap_low [expr {max($gap_low, $span_high)}]
        if {$gap_low >= $high} {
          break
        }
      }
    }
  }
  return $best
}

# With no free site within reach, the nearest single-row cell as wide as
# the diode that is placed, outside the dict keep and off the clock nets,
# and that finds a free site within 30 um of itself, moves there and
# gives up its site (up to 40 cells are tried). Returns {x y orient} of
# the site for the diode, or {}.
proc flow_site_make_room {x y width reach keep} {
  set block [ord::get_db_block]
  set candidates {}
  foreach row_y $::flow_row_ys {
    set top [lindex [dict get $::flow_rows $row_y] 0 4]
    set dy [expr {abs(($row_y + $top) / 2 - $y)}]
    if {$dy > $reach || ![dict exists $::flow_used $row_y]} {
      continue
    }
    foreach span [dict get $::flow_used $row_y] {
      lassign $span low high name
      if {$name eq "" || [string match diode:* $name] || $high - $low < $width
          || [dict exists $keep $name]} {
        continue
      }
      set distance [expr {abs($low + $width / 2 - $x) + $dy}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $name $low $row_y]
      }
    }
  }
  set tries 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance name low row_y
    set inst [$block findInst $name]
    set top [lindex [dict get $::flow_rows $row_y] 0 4]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] eq $::antenna_cell
        || [[$inst getMaster] getHeight] != $top - $row_y} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    if {[incr tries] > 40} {
      break
    }
    # The cell's span leaves the map and the diode's site is taken while
    # the cell looks for its own; both are undone when it finds none
    dict set ::flow_used $row_y [lsearch -all -inline -not -index 2 -exact [dict get $::flow_used $row_y] $name]
    dict unset ::flow_sorted $row_y
    flow_site_span $low $row_y [expr {$low + $width}] $top "diode:$name"
    set box [$inst getBBox]
    set site [flow_site_near [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[$box xMax] - [$box xMin]}] [expr {round(30.0 * [$block getDbUnitsPerMicron])}]]
    if {$site eq ""} {
      dict set ::flow_used $row_y [lsearch -all -inline -not -index 2 -exact [dict get $::flow_used $row_y] "diode:$name"]
      dict unset ::flow_sorted $row_y
      flow_site_take $box $name
      continue
    }
    lassign $site cx cy corient
    $inst setOrient $corient
    $inst setLocation $cx $cy
    flow_site_take [$inst getBBox] $name
    return [list $low $row_y [lindex [dict get $::flow_rows $row_y] 0 3]]
  }
  return {}
}

# After legal placement: a pin whose diode legalization left out of reach
# takes an idle diode of its net, or a new one, on the free site nearest
# its point within reach of the pin. Idle diodes left over are removed,
# or unconnected where the dict ::flow_diode_keep names them. Every
# diode that serves a pin is then held in place (FIRM).
proc flow_settle_diodes {clocks} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round($::macro_diode_reach_um * $dbu)}]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set width  [$master getWidth]
  # The search measures to the cell's centre, the match to its pin's
  set reach  [expr {$reach - ($width + [$master getHeight]) / 2}]
  lassign [flow_diode_match [flow_diode_pins $clocks]] missing served
  if {[llength $missing]} {
    flow_diode_reconnect $missing $served
  }
  lassign [flow_idle_diodes $clocks $::flow_diode_keep] missing served idle
  set spare [dict create]
  set leaving [dict create]
  foreach inst $idle {
    dict lappend spare [[$inst findITerm A] getNet] $inst
    dict set leaving [$inst getName] 1
  }
  # The idle diodes are moved or removed, so their sites count as free
  flow_site_map $leaving
  set moved 0
  set added 0
  set shifted 0
  set unplaced 0
  foreach entry $missing {
    lassign $entry iterm x y
    lassign [flow_pin_centre $iterm] px py
    # The point across the macro edge first, then the pin itself
    set site [flow_site_near $x $y $width [expr {$reach - abs($x - $px) - abs($y - $py)}]]
    if {$site eq ""} {
      set site [flow_site_near $px $py $width $reach]
    }
    if {$site eq ""} {
      set site [flow_site_make_room $px $py $width $reach $::flow_diode_keep]
      if {$site ne ""} {
        incr shifted
      }
    }
    if {$site eq ""} {
      puts "diode: no free site within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr unplaced
      continue
    }
    lassign $site sx sy orient
    lassign [flow_diode_take spare [$iterm getNet]] inst taken
    incr [expr {$taken ? "moved" : "added"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    flow_site_take [$inst getBBox]
    dict set served [$inst getName] $iterm
  }
  set removed 0
  set unconnected 0
  foreach {net insts} $spare {
    foreach inst $insts {
      if {[dict exists $::flow_diode_keep [$inst getName]]} {
        [$inst findITerm A] disconnect
        incr unconnected
      } else {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  set held 0
  foreach name [dict keys $served] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $::flow_diode_keep $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  global_connect
  puts "diodes: $moved moved and $added added onto free sites within reach ($shifted of the sites made\
    free by moving a cell), $removed idle removed, $unconnected idle unconnected, $held held in place,\
    $unplaced pins without a site"
  return $unplaced
}

# Faults for the final checks
proc flow_check_diodes {} {
  set missing [flow_diode_missing [flow_diode_pins 1]]
  foreach entry [lrange $missing 0 19] {
    set iterm [lindex $entry 0]
    puts "diode missing: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [llength $missing]
}

# Diodes of this flow that serve no pin: beyond the reach of every pin
# of their net, or a second diode of one pin
proc flow_check_idle_diodes {} {
  set idle [lindex [flow_idle_diodes 1 $::flow_diode_keep] 2]
  foreach inst [lrange $idle 0 19] {
    puts "diode idle: [$inst getName] on [[[$inst findITerm A] getNet] getName]"
  }
  return [llength $idle]
}

# Pins over their Liberty's slew or capacitance limit at either loaded
# corner. The bond pins of the pads, whose load is the board's set by
# the SDC, are counted apart.
proc flow_check_electrical {} {
  set pads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
      dict set pads [$inst getName] 1
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set faults 0
  set apart 0
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^(Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit value slack]
        || $kind eq ""} {
      error "electrical report line not understood: $line"
    }
    if {[dict exists $pads [join [lrange [split $pin /] 0 end-1] /]]} {
      incr apart
      continue
    }
    puts "electrical: $kind $pin $value against $limit"
    incr faults
  }
  puts "electrical: $faults pins over their limits, $apart pad bond pins apart"
  return $faults
}
