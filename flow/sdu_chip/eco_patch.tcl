#==============================================================
# eco_patch.tcl  Functional ECO cones into the routed chip
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/eco_round.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
set start    $::env(ECO_START)
set cones    $::env(ECO_CONES)
set stage    7_1_patch

#--------------------------------------------------------------
# Start database
#--------------------------------------------------------------
set build $build_dir
set build_dir [file dirname $start]
flow_load_corners [file rootname [file tail $start]]
set build_dir $build
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source $cones
foreach entry $eco_endpoints {
  lassign $entry inst_name pin key
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "endpoint $inst_name/$pin not in the start database"
  }
  dict set endpoint_keys $inst_name/$pin $key
  lappend endpoint_iterms [$inst findITerm $pin]
}

# Slack of the changed endpoints, on sign-off's parasitics scaling
proc eco_endpoint_slack {label} {
  set setup 1e9
  set hold 1e9
  foreach iterm $::endpoint_iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack ne "INF"} {
        set $kind [expr {min([set $kind], $slack)}]
      }
    }
  }
  puts [format "eco %s: changed endpoints setup %.3f ns, hold %.3f ns (slow and fast)" $label $setup $hold]
}

# Slack before the change on the start database's own corner parasitics.
# No extraction here: it would rewrite the 1.0 wires that the routing
# stage holds (flow/lib/eco_round.tcl).
eco_read_spefs [file rootname $start]
flow_report_timing 7_0_start extracted
eco_endpoint_slack before

#--------------------------------------------------------------
# Old cones
#--------------------------------------------------------------
# Registers, clock gates, macros, pads and ties end a cone. Repair
# buffers and hold delay cells inside it belong to it.
proc eco_is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|slgcp|lgcp|dll|tie|IOPad)} [$master getName]]}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set cone {}
set queue {}
foreach iterm $endpoint_iterms {
  lappend queue [$iterm getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $cone [$inst getName]] || [eco_is_stop $inst]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# A cone cell is removed when all its loads are removed cells, antenna
# diodes or the endpoints that the new cone takes over.
set dead $cone
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $dead] {
    set inst [dict get $dead $name]
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {$load eq $iterm || [dict exists $dead $load_name]
            || [dict exists $endpoint_keys $load_name/[[$load getMTerm] getName]]
            || [[$load_inst getMaster] getName] eq $antenna_cell} {
          continue
        }
        set live 1
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        set live 1
      }
    }
    if {$live} {
      dict unset dead $name
      set changed 1
    }
  }
}
puts "eco: old cones hold [dict size $cone] cells, [dict size $dead] of them only for the changed endpoints"
set channel [open $build_dir/eco_removed.txt w]
puts $channel [join [lsort [dict keys $dead]] "\n"]
close $channel

#--------------------------------------------------------------
# Netlist edit
#--------------------------------------------------------------
# The old cones are removed before the incremental global routing
# starts. Removed inside it, the antenna repair after detailed routing
# later crashed on a removed instance (signal 11 in setDiodeLoc).
set cells_before [eco_cells]
# Diodes of the start layout are neither moved nor removed
set ::flow_diode_keep $cells_before
set nets_before  [eco_nets]

# The diode beside a macro endpoint follows it to its new net
set reach [expr {round($macro_diode_reach_um * $dbu)}]
set endpoint_diodes {}
set claimed [dict create]
foreach iterm $endpoint_iterms {
  if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [flow_pin_centre $iterm] x y
  set best NULL
  set best_distance $reach
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne $antenna_cell || [dict exists $claimed [$inst getName]]} {
      continue
    }
    lassign [flow_pin_centre $other] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    dict set claimed [$best getName] 1
    lappend endpoint_diodes $iterm $best
  }
}

foreach iterm $endpoint_iterms {
  $iterm disconnect
}

# Dead cells, then their antenna diodes and empty nets
set touched {}
foreach {name inst} $dead {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
set kept_diodes 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  # Diodes of removed nets stay in place, unconnected. The antenna
  # repair names new diodes by their count, so a freed name made it
  # create an existing one and crash (signal 11 in setDiodeLoc).
  if {[eco_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        $iterm disconnect
        incr kept_diodes
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: [dict size $dead] cells and $removed_nets nets removed, $kept_diodes antenna diodes of removed nets kept unconnected"

remove_fillers
global_route -start_incremental

# Nets of the new cones
foreach entry $eco_nets {
  lassign $entry key kind value
  switch $kind {
    new {
      set net [odb::dbNet_create $block $value]
      if {$net eq "NULL"} {
        error "net $value exists already"
      }
    }
    driver {
      lassign $value inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "cone input $inst_name/$pin not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "cone input $inst_name/$pin drives no net"
      }
    }
    default {
      error "cone net $key of kind $kind is not handled"
    }
  }
  set cone_net($key) $net
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cell $name of $master_name can't be created"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin key} $pins {
    [$inst findITerm $pin] connect $cone_net($key)
  }
  lappend new_cells $inst
}

foreach iterm $endpoint_iterms key [dict values $endpoint_keys] {
  $iterm connect $cone_net($key)
}
foreach {iterm inst} $endpoint_diodes {
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect [$iterm getNet]
}
puts "eco: [expr {[llength $endpoint_diodes] / 2}] diodes moved with their macro endpoints to the new nets"
puts "eco: [llength $new_cells] cells added"

#--------------------------------------------------------------
# Placement
#--------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, with the
# cone inputs and endpoints fixed, and is then legalized with every
# other cell locked.
proc eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set anchors [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $new_names [[$other getInst] getName]]} {
        lappend points [eco_pin_centre $other]
      }
    }
  }
  dict set anchors [$inst getName] $points
}

set die [$block getCoreArea]
foreach inst $new_cells {
  set position([$inst getName]) [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $new_names $other_name]} {
          lappend points $position($other_name)
        }
      }
    }
    if {[llength $points]} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set position($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  lassign $position([$inst getName]) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Diodes for macro pins of the new nets, placed with the new cells
flow_macro_diodes 1
foreach name $::flow_diodes_added {
  dict set new_names $name 1
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
flow_settle_diodes 1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set far 0.0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign $position([$inst getName]) x0 y0
  set far [expr {max($far, (abs($x - $x0) + abs($y - $y0)) / $dbu)}]
}
puts [format "eco: new cells legalized within %.1f um of their starts" $far]
puts "eco: [eco_count_changed $cells_before] cells added, resized or moved"

#--------------------------------------------------------------
# Routing
#--------------------------------------------------------------
set unrouted [eco_unroute_changed $cells_before $nets_before]
global_route -end_incremental
puts "eco: $unrouted nets with new global routes"

#--------------------------------------------------------------
# Repair
#--------------------------------------------------------------
# The new cones come without the sizing and hold buffers of the old
# ones (537 hold buffers among the removed cells). Slew, capacitance and
# hold are repaired first on global-route parasitics, on the new cells and
# the nets of the new cones, their inputs included: every other start
# cell and net is held untouched, and the repair buffers are legalized
# with the start cells locked.
set new_nets {}
foreach key [array names cone_net] {
  dict set new_nets [$cone_net($key) getName] 1
}
set cone_cells $new_names
foreach name [dict keys $new_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set cone_cells [[$iterm getInst] getName] 1
  }
}

global_route -start_incremental
estimate_parasitics -global_routing
set repair_before [eco_cells]
set held [eco_hold_start $new_nets $cone_cells $cells_before $nets_before]
repair_design
repair_timing -hold -hold_margin 0.05
eco_release $held
flow_macro_diodes 1
set locked [eco_lock_start $cells_before]
detailed_placement
flow_settle_diodes 1
eco_unlock $locked
check_placement -verbose
puts "eco: [eco_count_changed $repair_before] cells added or resized by the repair"
global_route -end_incremental
flow_report_timing ${stage}_repair global_routing
flow_report_register_hold ${stage}_repair

# Wires of every net that the edit or the repair touched are removed.
# The other nets keep their 1.0 wiring, and the routing stage routes
# these from their global routes around it (flow/sdu_chip/eco_inplace.tcl).
set unrouted [eco_unroute_changed $cells_before $nets_before]
puts "eco: $unrouted nets unrouted for the routing stage"
flow_save $stage

# Start cells and the nets and cells that later repair rounds may change
eco_write_list $build_dir/eco_start_cells.txt [dict keys $cells_before]
eco_write_list $build_dir/eco_start_nets.txt [dict keys $nets_before]
eco_write_list $build_dir/eco_free_nets.txt [dict keys $new_nets]
eco_write_list $build_dir/eco_free_cells.txt [dict keys $cone_cells]
