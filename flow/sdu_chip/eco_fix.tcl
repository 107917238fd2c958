#==============================================================
# eco_fix.tcl  Last fixes on the repaired routed database
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/skew.tcl
source flow/lib/eco_route.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
flow_load_corners 5_2_eco
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

eco_read_corners 5_3_fix_before
flow_report_timing 5_3_fix_before extracted
flow_report_register_hold 5_3_fix_before

remove_fillers
global_route -start_incremental
set before [eco_cells]
set nets_before [eco_nets]
set strong [[ord::get_db] findMaster sg13g2_buf_8]

#--------------------------------------------------------------
# Detour nets
#--------------------------------------------------------------
# Nets that detour around an SRAM row read far over the slew and
# capacitance limits, while the repair judges them by a straight
# estimate and leaves them. A buffer driver is made stronger, and any
# other driver gets a strong buffer at its output pin. Pads drive the
# board. An SRAM output's buffer stood at the macro's origin in an
# earlier version, so its new net crossed the macro (125 fF on a 64 fF
# pin). Nets are judged with scan_en free, as the shift mode has it,
# since the functional case analysis hides the scan_en tree (341 fF on a
# 300 fF pin at sign-off).
proc eco_over_limit_nets {} {
  set nets {}
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports scan_en]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string match u_pad_* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

proc eco_fix_detours {nets round} {
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set buffered 0
  set resized 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      if {$master ni {sg13g2_buf_8 sg13g2_buf_16}} {
        $inst swapMaster $strong
        incr resized
      }
    } else {
      set box [[sta::sta_to_db_pin $driver] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name eco_detour_${round}_$buffered \
        -net_name eco_detour_net_${round}_$buffered \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
      incr buffered
    }
  }
  puts "eco: [llength $nets] nets over the slew or capacitance limit, $resized buffers made stronger, $buffered buffers added"
  return [expr {$resized + $buffered}]
}

# The routing below lengthened some nets by up to 7% over the estimate
# that the repair saw (321.7 fF after, against less than 300 fF before),
# so nets are judged here with the slow corner's capacitance 15% higher.
set detour_margin 1.15
eco_read_corners 5_3_fix_margin $detour_margin
eco_fix_detours [eco_over_limit_nets] 0

# SRAM outputs have a 64 fF limit and nets of 200 um to their first
# buffer, which the routing below can lengthen past it. They are judged
# with 60% more capacitance, and a net over that gets a buffer at its
# output pin.
set sram_margin 1.6
eco_read_corners 5_3_fix_sram $sram_margin
set sram_nets {}
foreach name [eco_over_limit_nets] {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==output"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend sram_nets $name
    }
  }
}
eco_fix_detours $sram_nets sram
eco_read_corners 5_3_fix_before

#--------------------------------------------------------------
# Clock skew trim
#--------------------------------------------------------------
# The tree is balanced with placement parasitics, and routing moves
# arrivals by up to 0.3 ns. The trim works on the extracted arrivals at
# slow, toward a window 0.1 ns inside the skew limit, so that the
# routing of its own change still fits.
set skew_width_ns 0.5
skew_trim clk $skew_width_ns $balance_step_ns

#--------------------------------------------------------------
# Reset recovery
#--------------------------------------------------------------
# The core reset reaches the falling-edge sort_clk divider through weak
# fanout buffers. Every buffer on a recovery path within the margin is
# made strong.
set eco_setup_margin_ns 0.15
set recovery 0
foreach path [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 50 \
                -slack_max $eco_setup_margin_ns -sort_by_slack] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
      $inst swapMaster $strong
      incr recovery
    }
  }
}
puts "eco: $recovery buffers on reset recovery paths made stronger"

#--------------------------------------------------------------
# Repair and routing
#--------------------------------------------------------------
set eco_hold_margin_ns 0.10
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin_ns -max_utilization 75 -sequence sizeup,swap
repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization 75
set_case_analysis 0 [get_ports scan_en]
flow_macro_diodes 1
detailed_placement
flow_settle_diodes 1
flow_report_timing 5_3_fix_repair extracted
puts "eco: [eco_count_changed $before] cells added, resized or moved"

set unrouted [eco_unroute_changed $before $nets_before]
global_route -end_incremental
puts "eco: $unrouted nets with new global routes"
eco_route_all 5_3_fix

# A net that the routing still took over a limit, clock sinks that it
# moved out of the window, or setup under the floor get one more round.
# The floor: the routed nets of the SRAM pins' diodes took the BIST
# write data broadcast from +0.160 ns on the repair's estimate to
# -0.132 ns, so gates are sized once more on the extracted wires.
set eco_setup_floor_ns 0.05
eco_read_corners 5_3_fix
set late [eco_over_limit_nets]
set arrivals [dict values [skew_arrivals clk]]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set setup [sta::worst_slack -max]
puts [format "eco: clock skew %.3f ns, setup %.3f ns after routing" $spread $setup]
if {[llength $late] || $spread > $skew_width_ns || $setup < $eco_setup_floor_ns} {
  remove_fillers
  global_route -start_incremental
  set before [eco_cells]
  set nets_before [eco_nets]
  eco_fix_detours $late 1
  if {($spread > $skew_width_ns && [skew_trim clk $skew_width_ns $balance_step_ns])
      || $setup < $eco_setup_floor_ns} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin_ns -max_utilization 75 -sequence sizeup,swap
    repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization 75
    set_case_analysis 0 [get_ports scan_en]
  }
  flow_macro_diodes 1
  detailed_placement
  flow_settle_diodes 1
  set unrouted [eco_unroute_changed $before $nets_before]
  global_route -end_incremental
  puts "eco: $unrouted nets with new global routes in the second round"
  eco_route_all 5_3_fix
  eco_read_corners 5_3_fix
}
flow_report_timing 5_3_fix extracted
flow_report_register_hold 5_3_fix
flow_report_clock 5_3_fix {slow fast}
skew_report after [skew_arrivals clk]

# SRAM outputs
set worst 0.0
set worst_pin ""
set outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([\d.]+)(-([\d.]+))?} $text -> low -> high]} {
      error "no capacitance for $pin in: $text"
    }
    set total [expr {$high eq "" ? $low : $high}]
    incr outputs
    if {$total > $worst} {
      set worst $total
      set worst_pin $pin
    }
  }
}
set over 0
foreach name [eco_over_limit_nets] {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==output"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr over
    }
  }
}
puts [format "eco: %d SRAM output pins, largest load %.1f fF at %s, %d SRAM nets over a limit" \
  $outputs [expr {$worst * 1000}] $worst_pin $over]
