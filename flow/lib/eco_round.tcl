#==============================================================
# eco_round.tcl  Lists, holds and parasitics of the ECO's rounds
#==============================================================

#--------------------------------------------------------------
# Parasitics
#--------------------------------------------------------------
# As eco_read_corners (flow/lib/eco.tcl), in two steps. That file is an
# input of the 1.0 stages and stays as released, so the steps stand here.
proc eco_write_corners {name {margin 1.0}} {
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
  }
}

proc eco_read_spefs {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Extraction rewrites the wires of the database it runs in: it orders
# each net's paths from its driver and drops the router's patches. The
# ECO's repair round, whose database is saved and whose held wires go on
# to a routing stage, extracts in a child session instead
# (flow/sdu_chip/eco_extract.tcl).
proc eco_extract_apart {name} {
  exec -ignorestderr env BUILD_DIR=$::build_dir ECO_EXTRACT=$name \
    openroad -exit -no_init -threads $::flow_threads flow/sdu_chip/eco_extract.tcl \
    > $::build_dir/logs/${name}_extract.log 2>@1
  eco_read_spefs $::build_dir/$name
}

#--------------------------------------------------------------
# Lists and holds
#--------------------------------------------------------------
proc eco_write_list {path names} {
  set channel [open $path w]
  puts $channel [join [lsort $names] "\n"]
  close $channel
}

proc eco_read_list {path} {
  set names [dict create]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $channel
  return $names
}

# Holds every start net and cell but the cones' own, and returns them.
# The registers and SRAMs on the cones' nets stay free for buffering,
# and no flop may take another size. free_nets and free_cells are dicts
# by name; start_cells and start_nets hold every start name as a key.
proc eco_hold_start {free_nets free_cells start_cells start_nets} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]
        && [dict exists $start_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # Antenna diodes stay free too: a held diode on a free net stops its
  # buffering (RSZ-3006)
  foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]
        && [dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] ne $::antenna_cell} {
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

# Start cells stay locked in legalization
proc eco_lock_start {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

#--------------------------------------------------------------
# Held clock nets
#--------------------------------------------------------------
# Segments and vias of a net's wire as the path iterator gives them, each
# as {layer via x1 y1 x2 y2}: via is NULL for a segment, and layer is the
# via's bottom layer.
proc eco_wire_shapes {net} {
  set result {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set via NULL
        set layer [$shape getTechLayer]
      }
      lappend result [list $layer $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $result
}

# Each routed net with a non-default rule gets its shapes as special
# wiring, and its wire is detached and kept; the router then neither
# moves nor routes it. Returns {net wire ...} for eco_release_ndr_nets.
proc eco_hold_ndr_nets {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [eco_wire_shapes $net] {
      lassign $shape layer via x1 y1 x2 y2
      if {$via ne "NULL"} {
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

# The held nets get their own wires back
proc eco_release_ndr_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "held net [$net getName] was routed"
    }
    $wire attach $net
  }
}
