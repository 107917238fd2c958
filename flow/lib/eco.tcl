#==============================================================
# eco.tcl  Corner parasitics and cell records for repair rounds
#==============================================================

# Sign-off extracts once with the kit's rules and scales capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. The same is done
# here, so that a repair sees the paths that sign-off sees. Nominal
# extraction alone read setup 0.57 ns better than sign-off.
#
# A margin above 1 scales the slow corner further, so that a repair
# also takes nets that a later routing pass may lengthen over a limit.
proc eco_read_corners {name {margin 1.0}} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  foreach {corner scale} [list slow [expr {1.12 * $margin}] fast 0.88] {
    set in  [open $::build_dir/$name.spef r]
    set out [open $::build_dir/${name}_$corner.spef w]
    set done 0
    while {[gets $in line] >= 0} {
      if {!$done && [regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
        set done 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$done} {
      error "no C_UNIT line in $::build_dir/$name.spef"
    }
    read_spef -corner $corner $::build_dir/${name}_$corner.spef
  }
}

# Cells as they stand, to find what a repair adds, resizes or moves
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc eco_count_changed {before} {
  set changed 0
  foreach {name state} [eco_cells] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      incr changed
    }
  }
  return $changed
}

# Pins of each signal net, to find the nets that a repair changed
proc eco_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Wires of the nets whose pins changed, or whose cells were added,
# resized or moved, are removed, so that they are routed again and no
# stale wire is extracted.
proc eco_unroute_changed {cells_before nets_before} {
  set block [ord::get_db_block]
  set changed {}
  foreach {name state} [eco_cells] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set changed [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach {name pins} [eco_nets] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  set count 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Every signal net with two pins or more needs a global route guide
# before its wire is routed again from the guides.
proc eco_check_guides {} {
  set missing 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0 && [llength [$net getBTerms]] == 0} {
      puts "no guide: [$net getName]"
      incr missing
    }
  }
  return $missing
}

# Delay chains of the clock alignment, on the routed chip. The tree
# script places a chain at the centre of the loads' instance, which for
# an SRAM lies inside the macro: legalized far from its pins, three
# buffers added 0.73 ns in place of 0.45 (hist0, routed). Here the chain
# stands beside the net's driver, so the wire to the pins stays as it
# was, and the gap is rounded to whole steps.
proc eco_clock_delay_pins {prefix gap pins} {
  set steps [expr {int(($gap - $::balance_tolerance_ns / 2) / $::balance_step_ns + 0.5)}]
  if {$steps < 1} {
    return 0
  }
  set block [ord::get_db_block]
  set net [[lindex $pins 0] getNet]
  lassign [clock_centre [lindex $pins 0]] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [clock_centre $iterm] x y
    }
  }
  for {set i 0} {$i < $steps} {incr i} {
    set count 0
    while {[$block findInst ${prefix}_$count] ne "NULL"} {
      incr count
    }
    set net [clock_buffer ${prefix}_$count $::balance_buffer $x $y $net $pins]
  }
  return $steps
}
