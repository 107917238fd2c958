#==============================================================
# scan.tcl  Scan flop swap and chain stitching
#==============================================================

proc scan_swap_flops {} {
  set_dft_config -max_chains $::scan_chains -clock_mixing clock_mix
  scan_replace
}

# Pad cell of a port, and the core-side net of one of its pins
proc scan_pad_inst {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

proc scan_pad_net {port pin} {
  set pad_pin [[scan_pad_inst $port] findITerm $pin]
  if {[$pad_pin getNet] eq "NULL"} {
    $pad_pin connect [odb::dbNet_create [ord::get_db_block] core_$port]
  }
  return [$pad_pin getNet]
}

# The tie that held a scan output low goes once nothing else uses it
proc scan_remove_idle_tie {net} {
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match sg13g2_tie* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    odb::dbNet_destroy $net
  }
}

proc scan_output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
  }
  return [$pin getNet]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain may end on a flop whose data input comes from logic. The first
# stage of a synchronizer is fed straight from a flop, a tie, a port or a
# pad, and a chain ending there fails the crossing check.
proc scan_can_end {inst} {
  if {[string match {*_sync/stage_q\[0\]*} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
      return [expr {[$driver findMTerm SCD] eq "NULL" && ![string match sg13g2_tie* [$driver getName]]}]
    }
  }
  return 0
}

# Order flops outward from the scan pads in bands of 30 um, alternating the
# direction of travel from band to band.
proc scan_serpentine {flops origin} {
  lassign $origin x0 y0
  set band [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set ring [expr {int(hypot($x - $x0, $y - $y0) / $band)}]
    set angle [expr {atan2($y - $y0, $x - $x0)}]
    lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Chains of equal length by angle around the scan pads; each runs out along
# one half of its sector and back along the other, falling-edge flops first.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set falling [lmap inst [all_registers -cells -fall_clock [all_clocks]] {sta::sta_to_db_inst $inst}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }

  set pads {}
  for {set k 0} {$k < $::scan_chains} {incr k} {
    foreach port [list scan_in\[$k\] scan_out\[$k\]] {
      lappend pads [scan_centre [scan_pad_inst $port]]
    }
  }
  set x0 [expr {[tcl::mathop::+ {*}[lmap p $pads {lindex $p 0}]] / [llength $pads]}]
  set y0 [expr {[tcl::mathop::+ {*}[lmap p $pads {lindex $p 1}]] / [llength $pads]}]

  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend keyed [list [expr {atan2($y - $y0, $x - $x0)}] $inst]
  }
  set by_angle [lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]

  set enable [scan_pad_net scan_en p2c]
  set total [llength $by_angle]
  for {set k 0} {$k < $::scan_chains} {incr k} {
    set first [expr {$k * $total / $::scan_chains}]
    set last  [expr {($k + 1) * $total / $::scan_chains - 1}]
    set sector [lrange $by_angle $first $last]
    set middle [expr {[llength $sector] / 2}]
    set outward [scan_serpentine [lrange $sector 0 [expr {$middle - 1}]] [list $x0 $y0]]
    set inward  [lreverse [scan_serpentine [lrange $sector $middle end] [list $x0 $y0]]]
    set chain {}
    set rising {}
    foreach inst [concat $outward $inward] {
      if {$inst in $falling} {
        lappend chain $inst
      } else {
        lappend rising $inst
      }
    }
    for {set i [expr {[llength $rising] - 1}]} {$i >= 0 && ![scan_can_end [lindex $rising $i]]} {incr i -1} {}
    if {$i < 0} {
      error "scan chain $k has no flop it may end on"
    }
    set chain [concat $chain [lreplace $rising $i $i] [list [lindex $rising $i]]]

    set previous [scan_pad_net scan_in\[$k\] p2c]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable
      set previous [scan_output_net $inst]
    }
    set out_pin [[scan_pad_inst scan_out\[$k\]] findITerm c2p]
    set tie [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous
    scan_remove_idle_tie $tie
    puts "scan chain $k: [llength $chain] flops, [expr {[llength $chain] - [llength $rising]}] on the falling edge,\
      from scan_in\[$k\] to scan_out\[$k\], last [[lindex $chain end] getName]"
  }
}
