#==============================================================
# eco_patch.tcl  Functional ECO cones into the routed chip
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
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

eco_read_corners 7_0_start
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
set nets_before  [eco_nets]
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

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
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

# Holds every start net and cell but the cones' own, and returns them.
# The registers and SRAMs on the cones' nets stay free for buffering,
# and no flop may take another size.
proc eco_hold_start {} {
  set held {}
  foreach net [$::block getNets] {
    if {![dict exists $::new_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]
        && [dict exists $::nets_before [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $::cone_cells [$inst getName]] && ![$inst isDoNotTouch]
        && [dict exists $::cells_before [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set_dont_use {sg13g2_sdfrbpq_* sg13g2_dfrbpq_*}
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
  unset_dont_use {sg13g2_sdfrbpq_* sg13g2_dfrbpq_*}
}

# Start cells stay locked in legalization and through routing
proc eco_lock_start {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

global_route -start_incremental
estimate_parasitics -global_routing
set repair_before [eco_cells]
set held [eco_hold_start]
repair_design
repair_timing -hold -hold_margin 0.05
eco_release $held
set locked [eco_lock_start]
detailed_placement
eco_unlock $locked
check_placement -verbose
puts "eco: [eco_count_changed $repair_before] cells added or resized by the repair"
global_route -end_incremental
flow_report_timing ${stage}_repair global_routing
flow_report_register_hold ${stage}_repair

# Detailed routing keeps every unchanged global route, but routes every
# wire again. The router misreads the wiring of this database when it is
# kept: points with an extension became diagonal segments (DRT-1010, 93
# nets in two runs), and with those nets cleared its first iteration read
# 560,890 violations, shorts between untouched nets far from the banks,
# where the full routing of the 1.0 repair stage starts at 18,651. The
# nets whose wires come out different are counted.
proc eco_wires {} {
  set decoder [odb::dbWireDecoder]
  set wires {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set shapes {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_POINT     {lappend shapes [$decoder getPoint]} \
        $odb::dbWireDecoder_POINT_EXT {lappend shapes [$decoder getPoint_ext]} \
        $odb::dbWireDecoder_TECH_VIA  {lappend shapes [[$decoder getTechVia] getName]} \
        $odb::dbWireDecoder_VIA       {lappend shapes [[$decoder getVia] getName]} \
        $odb::dbWireDecoder_PATH      {lappend shapes [[$decoder getLayer] getName]} \
        $odb::dbWireDecoder_JUNCTION  {lappend shapes [[$decoder getLayer] getName]} \
        $odb::dbWireDecoder_RECT      {lappend shapes rect}
    }
    dict set wires [$net getName] [lsort $shapes]
  }
  return $wires
}

# The antenna rounds after detailed routing follow the save, so that a
# routed database is kept whatever they do
set antenna_rounds_after $antenna_route_rounds
set antenna_route_rounds 0
set wires_before [eco_wires]

# The antenna repair shifts neighbours to make room for a diode (five
# start cells moved 0.5 to 1.4 um in a first run), so the start cells
# stay locked through routing.
set locked [eco_lock_start]
eco_route_all $stage

# Antenna repair after detailed routing, in the rounds of the 1.0 stages.
# Their procedure first destroys every wire, which the second round must not.
proc eco_antenna_rounds {stage rounds} {
  set drc_report $::report_dir/${stage}_drc.rpt
  set antenna_report $::report_dir/${stage}_antenna.rpt
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 0} {$antennas && $round < $rounds} {incr round} {
    remove_fillers
    repair_antennas $::antenna_cell -iterations $::antenna_rounds -ratio_margin $::antenna_margin
    filler_placement $::filler_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration -verbose 1
    set antennas [check_antennas -report_file $antenna_report]
    puts "route: [flow_count_markers $drc_report] DRC markers after antenna round [expr {$round + 1}], $antennas antenna violations"
  }
  return $antennas
}

eco_antenna_rounds $stage $antenna_rounds_after
eco_unlock $locked
flow_save $stage

#--------------------------------------------------------------
# Repair on extracted parasitics
#--------------------------------------------------------------
# Global-route estimates read the new cones about 0.7 ns better than
# extraction (hbank1 read_data[25]: +0.601 estimated, -0.076 extracted),
# and the first hold repair left the SRAM write data short. A second
# round repairs setup and hold on sign-off's corner parasitics and routes
# the changed nets again in this session, where the router keeps its own
# wires.
# The setup repair below stops with EST-0104 (inconsistent parasitics
# state), with or without a placement estimate before the extraction.
eco_read_corners ${stage}_routed
flow_report_timing ${stage}_routed extracted
flow_report_register_hold ${stage}_routed
eco_endpoint_slack routed

remove_fillers
global_route -start_incremental
set cells_round [eco_cells]
set nets_round  [eco_nets]
set held [eco_hold_start]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
eco_release $held
set locked [eco_lock_start]
detailed_placement
set unrouted [eco_unroute_changed $cells_round $nets_round]
global_route -end_incremental
puts "eco: [eco_count_changed $cells_round] cells added or resized by the second repair, $unrouted nets routed again"
filler_placement $filler_cells
global_connect
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set antennas [eco_antenna_rounds $stage $antenna_rounds_after]
eco_unlock $locked
check_placement -verbose
flow_save $stage
puts "route: [flow_count_markers $report_dir/${stage}_drc.rpt] DRC markers after $stage, antenna check [expr {$antennas ? "failing" : "clean"}]"

set rerouted 0
foreach {name shapes} [eco_wires] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shapes} {
    incr rerouted
  }
}
puts "eco: $rerouted of [dict size $wires_before] routed nets have other wires than before"

eco_read_corners $stage
flow_report_timing $stage extracted
flow_report_register_hold $stage
eco_endpoint_slack after
