#==============================================================
# pad_table.tcl  Pad order and positions from the final chip
#==============================================================
source flow/sdu_chip/setup.tcl

set database $::env(HANDOFF_DB)
set out_dir  $::env(HANDOFF_OUT)
set run      $::env(HANDOFF_RUN)
set csv_path $::env(HANDOFF_CSV)

if {![file exists $database]} {
  error "$database not found"
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

#--------------------------------------------------------------
# Pad cells
#--------------------------------------------------------------
# Cell, the pin whose net names the pad, direction and drive
set pad_kinds {}
foreach {master pin direction drive} {
  sg13g2_IOPadIn      pad   Input         {}
  sg13g2_IOPadOut4mA  pad   Output        {4 mA}
  sg13g2_IOPadOut30mA pad   Output        {30 mA}
  sg13g2_IOPadVdd     vdd   {Core supply} {1.2 V}
  sg13g2_IOPadVss     vss   {Core ground} {}
  sg13g2_IOPadIOVdd   iovdd {I/O supply}  {3.3 V}
  sg13g2_IOPadIOVss   iovss {I/O ground}  {}
} {
  dict set pad_kinds $master [list $pin $direction $drive]
}

proc pad_of {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no port or pad named $name"
    }
    return $inst
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "port $name has no pad"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

#--------------------------------------------------------------
# Pads by edge, in the order of setup.tcl
#--------------------------------------------------------------
set edges {
  West  {west}
  East  {east}
  North {north}
  South {south south_supply south_io}
}
set rows {}
foreach {side lists} $edges {
  set names [concat {*}[lmap list $lists {set pad_order($list)}]]
  set along [expr {$side in {West East} ? 1 : 0}]
  set places {}
  foreach name $names {
    set inst [pad_of $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $pad_kinds $master]} {
      error "pad $name is a $master, which has no entry here"
    }
    lassign [dict get $pad_kinds $master] pin direction drive
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "pin $pin of pad [$inst getName] is unconnected"
    }
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
      error "pad [$inst getName] has no bond pad"
    }
    lappend places [lindex [centre $inst] $along]
    lappend rows [list $side [$inst getName] [centre $inst] [centre $bond] $master [$net getName] $direction $drive]
  }

  # Positions count from the west or south end and must follow the list.
  if {$places ne [lsort -real $places]} {
    error "pads of the $side edge do not stand in the order of pad_order"
  }
  set pitches [lmap a [lrange $places 0 end-1] b [lrange $places 1 end] {expr {$b - $a}}]
  lappend edge_rows [list $side [llength $names] [tcl::mathfunc::min {*}$pitches] [tcl::mathfunc::max {*}$pitches]]
}
if {[llength $rows] != 70} {
  error "[llength $rows] pads listed, 70 expected"
}
set pads_in_block 0
foreach inst [$block getInsts] {
  incr pads_in_block [string match sg13g2_IOPad* [[$inst getMaster] getName]]
}
if {$pads_in_block != [llength $rows]} {
  error "the database holds $pads_in_block pads and setup.tcl lists [llength $rows]"
}

#--------------------------------------------------------------
# Outputs
#--------------------------------------------------------------
file mkdir $out_dir
set csv [open $csv_path w]
puts $csv "side,position,pad_x_um,pad_y_um,bond_x_um,bond_y_um,cell,signal,direction,drive"
set table {}
set position(West) 0; set position(East) 0; set position(North) 0; set position(South) 0
foreach row $rows {
  lassign $row side inst pad bond master signal direction drive
  set number [incr position($side)]
  puts $csv [join [list $side $number {*}[lmap v [concat $pad $bond] {format %.1f $v}] $master $signal $direction $drive] ,]
  lappend table [list $side $number [format "%.1f, %.1f" {*}$pad] [format "%.1f, %.1f" {*}$bond] \
    $master $signal $direction [expr {$drive eq "" ? "--" : $drive}]]
}
close $csv

# Simple tables of reStructuredText, each column as wide as its widest entry
proc rst_table {path caption header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %-$width s}] "  "]
  set channel [open $path w]
  puts $channel ".. table:: $caption\n"
  puts $channel "   $rule"
  puts $channel "   [string trimright [format $format {*}$header]]"
  puts $channel "   $rule"
  foreach row $rows {
    puts $channel "   [string trimright [format $format {*}$row]]"
  }
  puts $channel "   $rule"
  close $channel
}

set source "from the final database of run $run"
rst_table $out_dir/pads.rst "Pad order ($source)" \
  {Edge Pos {Pad centre (um)} {Bond pad centre (um)} {Pad cell} Signal Direction Drive} $table
rst_table $out_dir/pad_ring.rst "Pad ring ($source)" {Edge Pads {Pitch min (um)} {Pitch max (um)}} \
  [lmap row $edge_rows {list [lindex $row 0] [lindex $row 1] [format %.1f [lindex $row 2]] [format %.1f [lindex $row 3]]}]
puts "pads: [llength $rows] pads, $csv_path"
