#==============================================================
# check_floorplan.tcl  Placed sdu_chip against floorplan and scan targets
#==============================================================
source flow/sdu_chip/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} {
  error "database $database not found"
}
read_db $database

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set failed 0

proc result {item ok detail} {
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failed
  }
}

proc um {value} {
  return [expr {$value / double($::micron)}]
}

#--------------------------------------------------------------
# Utilization
#--------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.3f of %.0f um2 core (band %.2f to %.2f)" $utilization $core_area $low $high]
result "core square" [expr {[$core dx] == [$core dy]}] [format "%.2f x %.2f um" [um [$core dx]] [um [$core dy]]]

#--------------------------------------------------------------
# SRAMs
#--------------------------------------------------------------
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_core/(u_[a-z]+\d?)/u_macro$} [$inst getName] -> wrapper]} {
    dict set sram $wrapper $inst
  }
}
result "SRAM count" [expr {[dict size $sram] == [llength $sram_plan] / 4}] "[dict size $sram] placed"

# Side of the outline that holds the signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set distance [dict create \
    west  [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
    east  [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}] \
    south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
    north [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

proc flush_edge {box} {
  set edges {}
  foreach {edge touching} [list \
      west  [expr {[$box xMin] == [$::core xMin]}] east  [expr {[$box xMax] == [$::core xMax]}] \
      south [expr {[$box yMin] == [$::core yMin]}] north [expr {[$box yMax] == [$::core yMax]}]] {
    if {$touching} {
      lappend edges $edge
    }
  }
  return [expr {$edges eq "" ? "-" : $edges}]
}

set halo [expr {round($macro_halo_um * $micron)}]
foreach {wrapper edge orient side} $sram_plan {
  if {![dict exists $sram $wrapper]} {
    result "$wrapper" 0 "not found"
    continue
  }
  set inst [dict get $sram $wrapper]
  set box  [$inst getBBox]
  set flush [flush_edge $box]
  result "$wrapper orientation" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"
  result "$wrapper edge" [expr {$edge eq "-" ? $flush eq "-" : $edge in $flush}] "flush with $flush, planned $edge"
  result "$wrapper pins" [expr {[pin_side $inst] eq $side}] "face [pin_side $inst], planned $side"
  result "$wrapper fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]

  # No row and no cell inside the halo
  set intruders 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
        [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  result "$wrapper keep-out" [expr {$intruders == 0}] "$intruders rows within $macro_halo_um um"
}

# Channels between SRAMs, and soft blockages over the narrow ones
set soft [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} { continue }
  $blockage getBBox
}]
set names [dict keys $sram]
foreach a $names {
  foreach b $names {
    if {$a >= $b} { continue }
    set box_a [[dict get $sram $a] getBBox]
    set box_b [[dict get $sram $b] getBBox]
    set dx [expr {max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax])}]
    set dy [expr {max([$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax])}]
    set gap [um [expr {max($dx, $dy)}]]
    if {$gap < $macro_channel_um - 0.01} {
      result "channel $a $b" 0 [format "%.2f um, at least %.0f" $gap $macro_channel_um]
    } elseif {$gap < 1.5 * $macro_channel_um && min($dx, $dy) < 0} {
      set covered 0
      foreach blockage $soft {
        set covered [expr {$covered || ([$blockage xMin] < max([$box_a xMax], [$box_b xMax]) &&
          [$blockage xMax] > min([$box_a xMin], [$box_b xMin]) && [$blockage yMin] < max([$box_a yMax], [$box_b yMax]) &&
          [$blockage yMax] > min([$box_a yMin], [$box_b yMin]))}]
      }
      result "channel $a $b" $covered [format "%.2f um, soft blockage %s" $gap [expr {$covered ? "present" : "missing"}]]
    }
  }
}
set hist_gap [um [expr {[[[dict get $sram u_hist2] getBBox] yMin] - [[[dict get $sram u_hist0] getBBox] yMax]}]]
result "histogram channel" [expr {abs($hist_gap - $hist_channel_um) < 0.01}] [format "%.2f um, planned %.0f" $hist_gap $hist_channel_um]

#--------------------------------------------------------------
# Pads
#--------------------------------------------------------------
proc pad_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return [$::block findInst $name]
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -stride 2 -index 1 -integer [list \
      west [expr {$centre_x - [$die xMin]}] east [expr {[$die xMax] - $centre_x}] \
      south [expr {$centre_y - [$die yMin]}] north [expr {[$die yMax] - $centre_y}]]] 0]
    lappend pads [list $edge [expr {$edge in {west east} ? $centre_y : $centre_x}] $inst]
  }
}
foreach edge {west east north south} {
  set placed [lmap pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $edge]] {[lindex $pad 2] getName}]
  set planned $pad_order($edge)
  if {$edge eq "south"} {
    set planned [concat $planned $pad_order(south_supply) $pad_order(south_io)]
  }
  set planned [lmap name $planned {
    set inst [pad_of $name]
    expr {$inst eq "NULL" ? "(no pad $name)" : [$inst getName]}
  }]
  result "pads $edge" [expr {$placed eq $planned}] "[llength $placed] pads, planned [llength $planned]"
}

# Supply pads stand apart from their neighbours, so that a filler sits between
set abutting 0
foreach inst [lmap pad $pads {lindex $pad 2}] {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set box [$inst getBBox]
  foreach other [lmap pad $pads {lindex $pad 2}] {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] <= [$box xMax] && [$near xMax] >= [$box xMin] &&
        [$near yMin] <= [$box yMax] && [$near yMax] >= [$box yMin]} {
      puts "      [$inst getName] abuts [$other getName]"
      incr abutting
    }
  }
}
result "supply pad fillers" [expr {$abutting == 0}] "$abutting supply pads abut another pad"

# South core supply below the lane band
set band_west [[[dict get $sram u_mtx0] getBBox] xMin]
set band_east [[[dict get $sram u_mtx2] getBBox] xMax]
set below 1
foreach name $pad_order(south_supply) {
  set box [[pad_of $name] getBBox]
  set below [expr {$below && [$box xMin] >= $band_west && [$box xMax] <= $band_east}]
}
result "south supply pads" $below "within the lane band [format %.0f [um $band_west]] to [format %.0f [um $band_east]] um"

#--------------------------------------------------------------
# Scan chains
#--------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
# Next element of a chain: the scan input or scan output pad that a net
# reaches directly or through repair buffers and hold delay cells
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$name eq "SCD" || ($name eq "c2p" && [$iterm getInst] in $::scan_out_pads)} {
        return [$iterm getInst]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [$iterm isInputSignal]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return ""
}

set scan_out_pads {}
for {set k 0} {[$block findBTerm scan_out\[$k\]] ne "NULL"} {incr k} {
  lappend scan_out_pads [pad_of scan_out\[$k\]]
}
set lengths {}
set stitched 0
for {set k 0} {[$block findBTerm scan_in\[$k\]] ne "NULL"} {incr k} {
  set element [chain_next [[[pad_of scan_in\[$k\]] findITerm p2c] getNet]]
  set length 0
  while {$element ne "" && [[$element getMaster] findMTerm SCD] ne "NULL" && $length <= $scan_flops} {
    incr length
    set element [chain_next [[$element findITerm Q] getNet]]
  }
  set ends_right [expr {$element ne "" && $element eq [pad_of scan_out\[$k\]]}]
  result "scan chain $k" $ends_right "$length flops, [expr {$ends_right ? "ends at scan_out\[$k\]" : "does not reach scan_out\[$k\]"}]"
  lappend lengths $length
  incr stitched $length
}
result "scan chain count" [expr {[llength $lengths] == $scan_chains}] "[llength $lengths], planned $scan_chains"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result "scan balance" [expr {$spread <= 1}] "lengths $lengths"
}
result "scan coverage" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops stitched"

#--------------------------------------------------------------
# Routing layers
#--------------------------------------------------------------
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "signal layers" [expr {$top_layer eq "Metal5" && [lindex [split $signal_layers -] end] eq "Metal5"}] \
  "database up to $top_layer, flow setting $signal_layers"

puts "check_floorplan: $failed failed"
if {$failed} {
  exit 1
}
