#==============================================================
# eco.tcl  Corner parasitics and cell records for repair rounds
#==============================================================

# Sign-off extracts once with the kit's rules and scales capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. The same is done
# here, so that a repair sees the paths that sign-off sees. Nominal
# extraction alone read setup 0.57 ns better than sign-off.
proc eco_read_corners {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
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
