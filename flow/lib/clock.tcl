#==============================================================
# clock.tcl  Clock network walks, buffers and balancing
#==============================================================

#--------------------------------------------------------------
# Clock network
#--------------------------------------------------------------
# Nets reached from the given nets through the cells that the pattern
# names: clock gates, buffers, and inverters and test clock muxes where
# other clocks and edges are wanted
proc clock_downstream {nets cells} {
  set found {}
  set queue $nets
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp "^sg13g2_($cells)_" $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && $next ni $found} {
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_centre {iterm} {
  set box    [[$iterm getInst] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# A buffer at x y (um) that takes the given loads off their net
proc clock_buffer {name master x y input loads} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set cell   [[ord::get_db] findMaster $master]
  set inst  [odb::dbInst_create $block $cell $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set site   [[lindex [$block getRows] 0] getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set site_x [expr {round(($x * $micron - [$cell getWidth] / 2 - [$core xMin]) / double($step_x)) * $step_x + [$core xMin]}]
  set site_y [expr {round(($y * $micron - [$core yMin]) / double($step_y)) * $step_y + [$core yMin]}]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  return $net
}

# The tree builder can leave its first buffer on a gated net with more
# loads than the kit's fanout limit of 8. Each such net gets one buffer
# for each group of nearby loads, taken in order along the longer side.
proc clock_split_fanout {nets limit master} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst clock_split_$count] ne "NULL"} {
    incr count
  }
  set first $count
  foreach net $nets {
    set loads [clock_loads $net]
    if {[llength $loads] <= $limit} {
      continue
    }
    set points [lmap iterm $loads {list $iterm {*}[clock_centre $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -real -index [expr {$wide ? 1 : 2}] $points]
    set groups [expr {int(ceil([llength $points] / double($limit)))}]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    for {set start 0} {$start < [llength $points]} {incr start $size} {
      set group [lrange $points $start [expr {$start + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      clock_buffer clock_split_$count $master $x $y $net [lmap point $group {lindex $point 0}]
      incr count
    }
  }
  puts "clock fanout: [expr {$count - $first}] buffers on nets over $limit loads"
  return [expr {$count - $first}]
}

#--------------------------------------------------------------
# Balancing
#--------------------------------------------------------------
# The tree builder balances a gated branch against free flops and SRAM
# clock pins only coarsely, so delay buffers are added in front of the
# early ones. A unit is a clock gate with every register behind it, or
# the free register and SRAM pins of one net above the gates, and its
# arrival is the mean slow arrival of its pins.
proc clock_mean_arrival {nets} {
  set total 0.0
  set count 0
  foreach net $nets {
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(slgcp|inv|buf|mux2)_} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc clock_units {roots level} {
  set units {}
  set through [expr {$level eq "gates" ? "buf" : "slgcp|buf"}]
  foreach net [concat $roots [clock_downstream $roots $through]] {
    set free {}
    foreach iterm [clock_loads $net] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp_* $master] && $level eq "gates"} {
        set gated [[$inst findITerm GCLK] getNet]
        set arrival [clock_mean_arrival [concat [list $gated] [clock_downstream [list $gated] slgcp|buf]]]
        if {$arrival ne ""} {
          lappend units [list $arrival [list $iterm]]
        }
      } elseif {![regexp {^sg13g2_(slgcp|inv|buf|mux2)_} $master]} {
        lappend free $iterm
      }
    }
    if {[llength $free]} {
      lappend units [list [clock_mean_arrival [list $net]] $free]
    }
  }
  return $units
}

# The latest unit of the first round is the target. Each round adds a
# chain of balance_step_ns per buffer, rounded down, and measures again,
# since a buffer's delay depends on its load. Clock gates are balanced
# first, then the leaf nets below them, which take the spread inside a
# gated branch. The rounds name their levels, and the buffers are
# numbered on from those already in the block.
proc clock_balance {roots rounds {estimate placement}} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst clock_balance_$count] ne "NULL"} {
    incr count
  }
  set first $count
  set target ""
  foreach level $rounds {
    if {$estimate eq "placement"} {
      estimate_parasitics -placement
    }
    set units [lsort -real -index 0 [clock_units $roots $level]]
    if {$target eq ""} {
      set target [lindex $units end 0]
    }
    puts [format "clock balance %s: %d units, arrivals %.3f, %.3f, %.3f ns (least, median, latest)" \
      $level [llength $units] [lindex $units 0 0] [lindex $units [expr {[llength $units] / 2}] 0] [lindex $units end 0]]
    set early 0
    foreach unit $units {
      lassign $unit arrival pins
      set gap [expr {$target - $arrival}]
      if {$gap <= $::balance_tolerance_ns} {
        continue
      }
      set net [[lindex $pins 0] getNet]
      lassign [clock_centre [lindex $pins 0]] x y
      set steps [expr {max(1, int(($gap - $::balance_tolerance_ns / 2) / $::balance_step_ns))}]
      for {set i 0} {$i < $steps} {incr i} {
        set net [clock_buffer clock_balance_$count $::balance_buffer $x $y $net $pins]
        set pins [clock_loads $net]
        incr count
      }
      incr early
    }
    puts "clock balance $level: $early early units delayed, $count buffers in all"
    if {$early} {
      detailed_placement
    }
  }
  return [expr {$count - $first}]
}

#--------------------------------------------------------------
# Alignment of single pins
#--------------------------------------------------------------
# A chain of balance buffers in front of the given loads, for a gap in
# ns. Gaps under half the tolerance are left.
proc clock_delay_pins {prefix gap pins} {
  if {$gap <= $::balance_tolerance_ns / 2} {
    return 0
  }
  set block [ord::get_db_block]
  set steps [expr {max(1, int(round($gap / $::balance_step_ns)))}]
  lassign [clock_centre [lindex $pins 0]] x y
  set net [[lindex $pins 0] getNet]
  for {set i 0} {$i < $steps} {incr i} {
    set count 0
    while {[$block findInst ${prefix}_$count] ne "NULL"} {
      incr count
    }
    set net [clock_buffer ${prefix}_$count $::balance_buffer $x $y $net $pins]
  }
  return $steps
}

proc clock_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Each SRAM's BIST clock pins are delayed to its latest functional clock
# pin that the given clock nets reach.
proc clock_align_bist {tree} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set target ""
    set bist {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net ni $tree} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {[regexp {^[AB]_CLK$} $name]} {
        set arrival [clock_pin_arrival $iterm]
        if {$target eq "" || $arrival > $target} {
          set target $arrival
        }
      } elseif {[regexp {^[AB]_BIST_CLK$} $name]} {
        dict lappend bist [$net getName] $iterm
      }
    }
    if {$target eq ""} {
      continue
    }
    dict for {net pins} $bist {
      set arrival [clock_pin_arrival [lindex $pins 0]]
      set steps [clock_delay_pins clock_bist [expr {$target - $arrival}] $pins]
      puts [format "clock bist %s: %.3f ns against %.3f ns, %d buffers" [$inst getName] $arrival $target $steps]
      incr total $steps
    }
  }
  if {$total} {
    detailed_placement
  }
  return $total
}

# Falling-edge registers behind a clock inverter fed from the clock_fall
# buffers are delayed to the mean arrival of the tree. Their arrival is
# counted from the falling edge, half a period after the rising one.
proc clock_align_falling {tree} {
  set block [ord::get_db_block]
  set target [clock_mean_arrival $tree]
  set edge [expr {[get_property [get_clocks clk] period] / 2}]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match clock_fall_* [$net getName]]} {
      continue
    }
    set register [lindex [clock_loads [[$inst findITerm Y] getNet]] 0]
    set arrival [expr {[clock_pin_arrival $register] - $edge}]
    set steps [clock_delay_pins clock_fall_delay [expr {$target - $arrival}] [list $input]]
    puts [format "clock fall %s: %.3f ns against a mean of %.3f ns, %d buffers" \
      [[$register getInst] getName] $arrival $target $steps]
    incr total $steps
  }
  if {$total} {
    detailed_placement
  }
  return $total
}
