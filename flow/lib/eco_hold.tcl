#==============================================================
# eco_hold.tcl  Held wires of the ECO's held routing variant
#==============================================================
# Sourced after flow/lib/eco_round.tcl by flow/sdu_chip/eco_held.tcl,
# the routing stage of ECO_VARIANT=held (eco.mk, runs/eco_route_hold.rst).
# The default stages do not use it.

# Segments, vias and patches of a net's wire, each as {layer via x1 y1
# x2 y2}: via is NULL for a segment or patch, and layer is the via's
# bottom layer. eco_wire_shapes (flow/lib/eco_round.tcl) gives segments
# and vias; the router's patches (a path of a point and a rectangle
# about it) are read from the wire's opcodes: PATH (0) with the layer's
# id, X (4), Y (5), and RECT (14) with its four offsets, the last three
# as operands (11).
proc eco_held_shapes {net} {
  set result [eco_wire_shapes $net]
  set wire [$net getWire]
  set length [$wire length]
  set layer NULL
  set x 0
  set y 0
  for {set i 0} {$i < $length} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      0  { set layer [dict get $::eco_layer_by_id [$wire getData $i]] }
      4  { set x [$wire getData $i] }
      5  { set y [$wire getData $i] }
      14 {
        if {$i + 3 >= $length} {
          error "patch of [$net getName] without its operands"
        }
        set offsets [list [$wire getData $i]]
        for {set k 1} {$k <= 3} {incr k} {
          if {([$wire getOpcode [expr {$i + $k}]] & 31) != 11} {
            error "patch of [$net getName] without its operands"
          }
          lappend offsets [$wire getData [expr {$i + $k}]]
        }
        lassign $offsets dx1 dy1 dx2 dy2
        lappend result [list $layer NULL [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        incr i 3
      }
    }
  }
  return $result
}

proc eco_layer_ids {} {
  set ::eco_layer_by_id [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set ::eco_layer_by_id [$layer getId] $layer
  }
}

# Pins that the router must reach: those on signal nets without a wire,
# but for pins of the cells in the dict skip. Returns a dict of 2 um
# bins, each with the pins' boxes grown by halo.
proc eco_open_pin_bins {block halo {skip {}}} {
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $skip [[$iterm getInst] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x1 [expr {[$box xMin] - $halo}]
      set y1 [expr {[$box yMin] - $halo}]
      set x2 [expr {[$box xMax] + $halo}]
      set y2 [expr {[$box yMax] + $halo}]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend bins $bx,$by [list $x1 $y1 $x2 $y2]
        }
      }
      incr count
    }
  }
  puts "eco hold: $count pins to reach[expr {[dict size $skip] ? " on new cells" : ""}]"
  return $bins
}

proc eco_shape_near {bins bin x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach box [dict get $bins $bx,$by] {
        lassign $box a b c d
        if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
          return 1
        }
      }
    }
  }
  return 0
}

# Each routed signal net gets its shapes as special wiring, and its wire
# is detached and kept; the router then neither moves nor routes it. Its
# guides are kept aside too, since the router stops on guides of special
# nets (DRT-0053). A net with a segment on Metal1 or Metal2, or a via
# from them, near a pin that the router must reach stays free, but the
# clock nets with a non-default rule are held always: routed again in
# place, three of them came out open. Other clock nets are freed only
# beside pins of cells that are not in the dict start_cells: freed
# beside the pins of start flops whose outputs changed, a leaf net of
# hist0 came back 10 ps slower at its sinks. Pins of start cells were
# reached among the same clock wires in 1.0. With ndr_only the clock
# nets of the non-default rule alone are held (the free run). Returns
# {net wire guides ...} for eco_release_nets.
proc eco_hold_nets {block {halo_um 0.3} {ndr_only 0} {start_cells {}} {always {}}} {
  eco_layer_ids
  set units [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $units)}]
  set bins [dict create]
  set clock_bins [dict create]
  if {!$ndr_only} {
    set bins [eco_open_pin_bins $block $halo]
    set clock_bins [expr {[dict size $start_cells] ? [eco_open_pin_bins $block $halo $start_cells] : $bins}]
  }
  set bin [expr {2 * $units}]
  set tech [[ord::get_db] getTech]
  set low [list [$tech findLayer Metal1] [$tech findLayer Metal2]]
  set held {}
  set free 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set kept [dict exists $always [$net getName]]
    if {$ndr_only && [$net getNonDefaultRule] eq "NULL" && !$kept} {
      continue
    }
    set shapes [eco_held_shapes $net]
    if {[$net getNonDefaultRule] eq "NULL" && !$kept} {
      set near 0
      set near_bins [expr {[$net getSigType] eq "CLOCK" ? $clock_bins : $bins}]
      foreach shape $shapes {
        lassign $shape layer via x1 y1 x2 y2
        if {$layer in $low && [eco_shape_near $near_bins $bin $x1 $y1 $x2 $y2]} {
          set near 1
          break
        }
      }
      if {$near} {
        incr free
        continue
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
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
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend held $net $wire $guides
  }
  puts "eco hold: [expr {[llength $held] / 3}] routed nets held, $free left free beside pins to reach"
  return $held
}

# The held nets get their own wires and guides back
proc eco_release_nets {held} {
  foreach {net wire guides} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "held net [$net getName] was routed"
    }
    $wire attach $net
    # A new guide goes to the head of the net's list, and the router
    # reads them in order (DRT-0218 on the list reversed). The clock nets
    # with a non-default rule get none back: with guides, the free run
    # routed clock_branch_west_net again and left a pin open (DRT-0206),
    # and without them it still moved four of them, so the free run
    # holds them again.
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach guide [lreverse $guides] {
      lassign $guide layer via x1 y1 x2 y2 congested jumper term
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set created [odb::dbGuide_create $net $layer $via $box $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
    }
  }
}

# The router's reader of routed wires ends a path at a turn only when the
# next point has no wire extension; at a turn whose next point carries
# one, it joins the points before and after the turn into one diagonal
# segment and stops (DRT-1010). The router writes such turns itself, at
# SRAM pins among others (1,521 nets of the 1.0 database of run
# diode_settle). Returns the names of the routed signal nets that have
# one; the routing stage removes the wires of those it leaves free and
# holds the others.
proc eco_turn_ext_nets {block} {
  set names {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    # Points of the current run: a path or junction starts with an x and
    # a y for one point, a colinear start or a via gives one point
    set points 0
    set pair 0
    set last ""
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      set op [$wire getOpcode $i]
      set code [expr {$op & 31}]
      switch -- $code {
        0 - 1 - 2 {
          set points 0
          set pair 1
          set last ""
        }
        6 {
          set points 1
          set pair 0
          set last ""
        }
        7 - 8 {
          set points 1
          set last ""
        }
        4 - 5 {
          if {$pair} {
            if {$code == 5} {
              set points 1
              set pair 0
            }
            continue
          }
          if {($op & 0x80) && $points >= 2 && $last ne "" && $last != $code} {
            lappend names [$net getName]
            break
          }
          incr points
          set last $code
        }
      }
    }
  }
  return $names
}
