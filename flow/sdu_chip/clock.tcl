#==============================================================
# clock.tcl  Clock trunk, tree, balancing and timing repair
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
set_thread_count $flow_threads
file mkdir $report_dir

flow_load_corners 3_place
set_dont_use $synth_dont_use
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

#--------------------------------------------------------------
# Trunk from the clk pad to the core centre
#--------------------------------------------------------------
set clock_pad [$block findInst u_pad_clk]
set pad_net   [[$clock_pad findITerm p2c] getNet]
set pad_pin   [[$clock_pad findITerm p2c] getBBox]
set evbuf     [[$block findInst u_core/u_evbuf/u_macro] getBBox]

set core_low_x  [expr {[$core xMin] / double($micron)}]
set core_low_y  [expr {[$core yMin] / double($micron)}]
set centre_x    [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set centre_y    [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set entry_x     [expr {max(([$pad_pin xMin] + [$pad_pin xMax]) / 2.0 / $micron, $core_low_x + 10)}]
set entry_y     [expr {$core_low_y + 10}]
set corridor_x  [expr {[$evbuf xMax] / double($micron) + $macro_halo_um + $trunk_corridor_um}]

# North beside the west strip, then east to the root, so that no SRAM is crossed
set path [list $entry_x $entry_y $corridor_x $entry_y $corridor_x $centre_y $centre_x $centre_y]
set length 0.0
foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set segments [expr {int(ceil($length / $trunk_step_um))}]
set net $pad_net
set trunk_nets [list $pad_net]
for {set i 0} {$i <= $segments} {incr i} {
  set remain [expr {$length * $i / $segments}]
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$remain <= $span || $x1 == $centre_x && $y1 == $centre_y} {
      set fraction [expr {$span > 0 ? min($remain / $span, 1.0) : 0.0}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      break
    }
    set remain [expr {$remain - $span}]
  }
  set net [clock_buffer clock_trunk_$i $trunk_buffer $x $y $net [clock_loads $net]]
  lappend trunk_nets $net
}
set root_net $net
puts [format "clock trunk: %.0f um in %d buffers to the root at %.0f %.0f um" $length [expr {$segments + 1}] $centre_x $centre_y]

#--------------------------------------------------------------
# H to the quadrant taps
#--------------------------------------------------------------
# Branch buffers stand a quarter core east and west of the root. Each tap
# stands at the centre of its sinks, moved out of any SRAM toward the
# core centre.
set quarter [expr {($centre_x - $core_low_x) / 2}]
set macros  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set tap_nets {}
foreach {side sign} {west -1 east 1} {
  set loads {}
  foreach iterm [clock_loads $root_net] {
    lassign [clock_centre $iterm] x y
    if {($x - $centre_x) * $sign >= 0 && [[$iterm getInst] getName] ne "clock_branch_west"} {
      lappend loads $iterm
    }
  }
  set branch_net [clock_buffer clock_branch_$side $trunk_buffer [expr {$centre_x + $sign * $quarter}] $centre_y \
    $root_net $loads]
  lappend trunk_nets $branch_net
  foreach {half vertical} {south -1 north 1} {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [clock_loads $branch_net] {
      lassign [clock_centre $iterm] x y
      if {($y - $centre_y) * $vertical >= 0 && ![string match clock_tap_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    foreach box $macros {
      if {$x * $micron > [$box xMin] && $x * $micron < [$box xMax] && $y * $micron > [$box yMin] && $y * $micron < [$box yMax]} {
        set edge [expr {$y < $centre_y ? [$box yMax] : [$box yMin]}]
        set y [expr {$edge / double($micron) - $vertical * ($macro_halo_um + $tap_clearance_um)}]
      }
    }
    set tap_net [clock_buffer clock_tap_${half}_$side $trunk_buffer $x $y $branch_net $loads]
    lappend tap_nets $tap_net
    puts [format "clock tap %s %s: %d sinks at %.0f %.0f um" $half $side [llength $loads] $x $y]
  }
}

#--------------------------------------------------------------
# Falling-edge tap
#--------------------------------------------------------------
# The clk pad passes a falling edge about 1.2 ns after a rising one at
# slow (1 ns board edge), so a falling-edge register behind a tap would
# be the latest sink of the tree. The clock inverter of each such
# register is taken off its tap and fed from the branch buffer of its
# side through buffers of its own, and is delayed to the mean arrival
# after balancing.
set fall_inverters {}
foreach tap_net $tap_nets {
  foreach iterm [clock_loads $tap_net] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      lappend fall_inverters $iterm
    }
  }
}
set fall_nets {}
foreach iterm $fall_inverters {
  lassign [clock_centre $iterm] x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set source [[[$block findInst clock_branch_$side] findITerm X] getNet]
  lassign [clock_centre [[$block findInst clock_branch_$side] findITerm X]] x0 y0
  set span  [expr {abs($x - $x0) + abs($y - $y0)}]
  set steps [expr {max(1, int(ceil($span / $trunk_step_um)))}]
  set net $source
  for {set i 1} {$i <= $steps} {incr i} {
    set name clock_fall_[llength $fall_nets]
    set net [clock_buffer $name $trunk_buffer [expr {$x0 + ($x - $x0) * $i / $steps}] \
      [expr {$y0 + ($y - $y0) * $i / $steps}] $net [expr {$i == $steps ? [list $iterm] : {}}]]
    lappend fall_nets $net
  }
  puts [format "clock fall tap: %s from clock_branch_%s, %.0f um in %d buffers" \
    [[$iterm getInst] getName] $side $span $steps]
}
set trunk_nets [concat $trunk_nets $fall_nets]

# Trunk and H on Metal4 and Metal5 at double width and spacing
create_ndr -name clock_double -width $clock_ndr_width -spacing $clock_ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}
detailed_placement
set trunk_insts [lmap inst [$block getInsts] {expr {[regexp {^clock_(trunk|branch|tap|fall)_} [$inst getName]] ? $inst : [continue]}}]
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
global_connect
set_dont_touch [lmap inst $trunk_insts {$inst getName}]

#--------------------------------------------------------------
# Tree below the taps
#--------------------------------------------------------------
# Every net behind a clock gate or test mux is listed, since the tree
# builder leaves an unlisted one unbuffered. The det_clk and spi_sclk
# trees start at their muxes and stay local.
set side_nets {}
foreach port {det_clk spi_sclk} {
  lappend side_nets [[[$block findInst u_pad_$port] findITerm p2c] getNet]
}
set clock_cells slgcp|inv|buf|mux2
set tree_nets [lsort -unique [concat $tap_nets [clock_downstream $tap_nets $clock_cells] \
  [clock_downstream $side_nets $clock_cells]]]
puts "clock tree: [llength $tree_nets] nets below the taps and muxes"
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_um -distance_between_buffers $cts_buffer_um \
  -balance_levels -repair_clock_nets -apply_ndr none
clock_split_fanout [concat $tap_nets [clock_downstream [concat $tap_nets $side_nets] $clock_cells]] \
  $clock_fanout_limit $cts_root_buffer
detailed_placement

# Propagated clocks from here on, with the port budgets counted from the tree
set ::clock_tree_built 1
flow_read_sdc $sdc_func
estimate_parasitics -placement
flow_save 4_1_tree
flow_report_clock 4_1_tree {slow fast}
foreach inst $trunk_insts {
  puts [format "clock %s: %.3f ns" [$inst getName] [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
}

#--------------------------------------------------------------
# Balancing
#--------------------------------------------------------------
set rounds [lrepeat $balance_rounds gates]
lappend rounds leaves leaves
clock_balance $tap_nets $rounds

# SRAM BIST clock pins sit behind one clock gate for all ten SRAMs, and
# falling-edge registers behind their own tap. Both are delayed where
# they come out early. The repair round on the routed chip does the same
# with extracted parasitics.
set clk_tree [concat $tap_nets [clock_downstream $tap_nets slgcp|buf]]
estimate_parasitics -placement
clock_align_bist $clk_tree
estimate_parasitics -placement
clock_align_falling $clk_tree
flow_report_clock 4_2_balanced {slow fast}
flow_report_timing 4_2_balanced

#--------------------------------------------------------------
# Timing repair
#--------------------------------------------------------------
# scan_en is left free so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin_ns -repair_tns 100 -max_utilization 70 \
  -sequence unbuffer,sizeup,swap,buffer,clone
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ns -max_utilization 70
detailed_placement

# Hold buffers can land on paths with little setup slack, so setup is
# repaired once more, by sizing and new buffers only.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin_ns -repair_tns 100 -max_utilization 70 \
  -sequence sizeup,swap,buffer
detailed_placement
set_case_analysis 0 [get_ports scan_en]

check_placement -verbose
global_connect
if {[flow_check_supplies placed]} {
  error "supply pins unconnected after the clock tree"
}
flow_report_cells $report_dir/cells_cts.rpt
flow_report_clock 4_cts {slow fast}
flow_report_timing 4_cts
flow_report_register_hold 4_cts
flow_save 4_cts
