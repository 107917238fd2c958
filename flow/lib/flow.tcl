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

# Pins without a diode of their own within reach. Each diode on a net
# serves the nearest pin that has none yet.
proc flow_diode_missing {pins} {
  set block [ord::get_db_block]
  set reach [expr {round($::macro_diode_reach_um * [$block getDbUnitsPerMicron])}]
  set taken [dict create]
  set missing {}
  foreach entry $pins {
    set iterm [lindex $entry 0]
    lassign [flow_pin_centre $iterm] x y
    set best ""
    set best_distance $reach
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne $::antenna_cell || [dict exists $taken [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance <= $best_distance} {
        set best [$inst getName]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend missing $entry
    } else {
      dict set taken $best 1
    }
  }
  return $missing
}

# Adds the missing diodes at their points, for the next legal placement
proc flow_macro_diodes {clocks} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set width  [$master getWidth]
  set height [$master getHeight]
  set added 0
  set ::flow_diodes_added {}
  foreach entry [flow_diode_missing [flow_diode_pins $clocks]] {
    lassign $entry iterm x y
    while {[$block findInst macro_diode_$::flow_diode_count] ne "NULL"} {
      incr ::flow_diode_count
    }
    set inst [odb::dbInst_create $block $master macro_diode_$::flow_diode_count]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    lappend ::flow_diodes_added [$inst getName]
    incr added
  }
  global_connect
  puts "diodes: $added added beside macro pins"
  return $added
}
set ::flow_diode_count 0

# Faults for the final checks
proc flow_check_diodes {} {
  set missing [flow_diode_missing [flow_diode_pins 1]]
  foreach entry [lrange $missing 0 19] {
    set iterm [lindex $entry 0]
    puts "diode missing: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [llength $missing]
}
