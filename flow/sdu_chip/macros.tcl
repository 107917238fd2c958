#==============================================================
# macros.tcl  SRAM placement by the floorplan plan
#==============================================================

# SRAMs by wrapper instance
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_core/(u_[a-z]+\d?)/u_macro$} [$inst getName] -> wrapper]} {
    dict set sram $wrapper $inst
  }
}
foreach wrapper {u_evbuf u_mtx0 u_mtx1 u_mtx2 u_gmem0 u_gmem1 u_hist0 u_hist1 u_hist2 u_hist3} {
  if {![dict exists $sram $wrapper]} {
    error "SRAM $wrapper/u_macro not found"
  }
}
if {[dict size $sram] != 10} {
  error "[dict size $sram] SRAMs found, 10 planned: [dict keys $sram]"
}

foreach {wrapper edge orient side} $sram_plan {
  set orientation($wrapper) $orient
}

proc sram_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Place by the lower left corner of the turned outline, in core coordinates on
# the manufacturing grid. odb is used because place_macro misreads the outline
# of a mirrored quarter turn.
proc place_sram {inst x y orient} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation \
    [expr {round(($::core_low + $x) * $micron / $grid) * $grid}] \
    [expr {round(($::core_low + $y) * $micron / $grid) * $grid}]
  $inst setPlacementStatus FIRM
}

# South strip, pins north to the lane band
lassign [sram_size [dict get $sram u_mtx0]] mtx_width mtx_height
for {set m 0} {$m < 3} {incr m} {
  place_sram [dict get $sram u_mtx$m] [expr {$mtx_strip_west_um + $m * ($mtx_width + $macro_channel_um)}] 0 \
    $orientation(u_mtx$m)
}

# West strip: event buffer turned, pins east to the receiver, at mid-height
lassign [sram_size [dict get $sram u_evbuf]] evbuf_width evbuf_height
place_sram [dict get $sram u_evbuf] 0 [expr {($core_side - $evbuf_width) / 2}] $orientation(u_evbuf)

# North block: both rows face south, so that the lower banks sit in the
# open core below their SRAMs and the upper banks in the channel, centred
# but clear of the west strip
lassign [sram_size [dict get $sram u_hist0]] hist_width hist_height
set hist_west [expr {max(($core_side - 2 * $hist_width - $macro_channel_um) / 2, $evbuf_height + $macro_channel_um)}]
set hist_east [expr {$hist_west + $hist_width + $macro_channel_um}]
set hist_low  [expr {$core_side - 2 * $hist_height - $hist_channel_um}]
set hist_high [expr {$core_side - $hist_height}]
place_sram [dict get $sram u_hist0] $hist_west $hist_low  $orientation(u_hist0)
place_sram [dict get $sram u_hist1] $hist_east $hist_low  $orientation(u_hist1)
place_sram [dict get $sram u_hist2] $hist_west $hist_high $orientation(u_hist2)
place_sram [dict get $sram u_hist3] $hist_east $hist_high $orientation(u_hist3)

# East strip: gate memories turned, pins west to the engines, stacked from
# the south strip's channel, so that the sort transmitter gets the band
# between them and the north block.
set gmem_low  [expr {$mtx_height + $macro_channel_um}]
set gmem_high [expr {$gmem_low + $mtx_width + $macro_channel_um}]
set sort_band [expr {$hist_low - $gmem_high - $mtx_width}]
if {$sort_band < $sort_tx_band_um} {
  puts "warning: sort transmitter band [format %.0f $sort_band] um, planned $sort_tx_band_um um"
}
place_sram [dict get $sram u_gmem0] [expr {$core_side - $mtx_height}] $gmem_low  $orientation(u_gmem0)
place_sram [dict get $sram u_gmem1] [expr {$core_side - $mtx_height}] $gmem_high $orientation(u_gmem1)

# Every pair of SRAMs is a channel apart at least
set micron [$block getDbUnitsPerMicron]
foreach a [dict keys $sram] {
  foreach b [dict keys $sram] {
    if {$a >= $b} { continue }
    set box_a [[dict get $sram $a] getBBox]
    set box_b [[dict get $sram $b] getBBox]
    set dx [expr {max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax])}]
    set dy [expr {max([$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax])}]
    if {max($dx, $dy) < $macro_channel_um * $micron - 1} {
      error "SRAMs $a and $b are [expr {max($dx, $dy) / double($micron)}] um apart"
    }
  }
}

# Keep-outs: no rows within the halo, soft blockages over the channels between
# neighbouring SRAMs so that their mouths stay open for routing.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
set boxes [lmap inst [dict values $sram] {$inst getBBox}]
set micron [$block getDbUnitsPerMicron]
set widest [expr {int(1.5 * $macro_channel_um * $micron)}]
foreach a $boxes {
  foreach b $boxes {
    set x1 [$a xMax]; set x2 [$b xMin]
    set y1 [expr {max([$a yMin], [$b yMin])}]; set y2 [expr {min([$a yMax], [$b yMax])}]
    if {$x2 > $x1 && $x2 - $x1 <= $widest && $y2 > $y1} {
      create_blockage -soft -region [lmap v [list $x1 $y1 $x2 $y2] {expr {$v / double($micron)}}]
    }
    set y1 [$a yMax]; set y2 [$b yMin]
    set x1 [expr {max([$a xMin], [$b xMin])}]; set x2 [expr {min([$a xMax], [$b xMax])}]
    if {$y2 > $y1 && $y2 - $y1 <= $widest && $x2 > $x1} {
      create_blockage -soft -region [lmap v [list $x1 $y1 $x2 $y2] {expr {$v / double($micron)}}]
    }
  }
}
