#==============================================================
# output_edge_table.tcl  Output edges at the pins, both corners
#==============================================================
# tclsh output_edge_table.tcl RUN OUT.rst SLOW.tsv FAST.tsv
if {[llength $argv] != 4} {
  puts stderr "usage: tclsh output_edge_table.tcl RUN OUT.rst SLOW.tsv FAST.tsv"
  exit 1
}
lassign $argv run out slow_path fast_path
set pad_cell sg13g2_IOPadOut30mA

# Every output by row of the table
set groups {
  sort_clk        sort_clk
  sort_valid      sort_valid
  sort_data[15:0] sort_data[15:0]
  spi_miso        spi_miso
  stat_*          {stat_run stat_overrun stat_bist_done stat_bist_fail}
  scan_out[3:0]   scan_out[3:0]
}

proc members {list} {
  set ports {}
  foreach name $list {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

proc stop {message} {
  puts stderr "output_edge_table: $message"
  exit 1
}

#--------------------------------------------------------------
# Figures of each corner
#--------------------------------------------------------------
# Fields of an edge line after the port, pad, cell and side
set fields {load slew_rise delay_rise edge_rise slew_fall delay_fall edge_fall}

foreach {corner path} [list slow $slow_path fast $fast_path] {
  if {![file exists $path]} {
    stop "$path not found"
  }
  set channel [open $path r]
  set held ""
  set ended 0
  while {[gets $channel line] >= 0} {
    set words [split $line \t]
    switch [lindex $words 0] {
      corner { set held [lindex $words 1] }
      edge {
        lassign $words kind port pad cell side
        foreach field $fields value [lrange $words 5 end] {
          set figure($corner,$port,$side,$field) $value
        }
        dict set measured($corner) $port 1
        if {$cell ne $pad_cell} {
          stop "output $port of $path is driven by $cell, not $pad_cell"
        }
      }
      end { set ended 1 }
    }
  }
  close $channel
  if {$held ne $corner} {
    stop "$path holds the corner '$held', not $corner"
  }
  if {!$ended} {
    stop "$path is incomplete"
  }

  # Every listed output measured, and no output left out of the table
  set listed {}
  foreach {label list} $groups {
    foreach port [members $list] {
      dict set listed $port 1
      if {![dict exists $measured($corner) $port]} {
        stop "output $port is missing from $path"
      }
    }
  }
  foreach port [dict keys $measured($corner)] {
    if {![dict exists $listed $port]} {
      stop "output $port of $path has no row in the table"
    }
  }
}

#--------------------------------------------------------------
# Rows
#--------------------------------------------------------------
# The slow corner gives the late figures and the fast corner the early
# ones. A row of several pins shows one value where they agree within
# 10 ps, and otherwise the range.
proc span {values side {pattern %.3f}} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$high - $low <= 0.010} {
    return [format $pattern [expr {$side eq "max" ? $high : $low}]]
  }
  format "$pattern to $pattern" $low $high
}

set rows {}
foreach {corner side} {slow max fast min} {
  foreach {label list} $groups {
    set ports [members $list]
    set row [list $label $corner]
    lappend row [span [lmap port $ports {set figure($corner,$port,$side,load)}] $side %.1f]
    lappend row [span [concat {*}[lmap port $ports {
      list $figure($corner,$port,$side,slew_rise) $figure($corner,$port,$side,slew_fall)
    }]] $side]
    foreach field {delay_rise delay_fall edge_rise edge_fall} {
      lappend row [span [lmap port $ports {set figure($corner,$port,$side,$field)}] $side]
    }
    lappend rows $row
  }
}

#--------------------------------------------------------------
# Table
#--------------------------------------------------------------
set header {Pins Corner {Load (pF)} {Slew at c2p (ns)} {Delay rising (ns)} {Delay falling (ns)} {Rise time (ns)} {Fall time (ns)}}
set widths [lmap cell $header {string length $cell}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule   [join [lmap width $widths {string repeat = $width}] "  "]
set format [join [lmap width $widths {string cat %-$width s}] "  "]
set channel [open $out w]
puts $channel ".. table:: Output edges at the pin (run $run)\n"
puts $channel "   $rule"
puts $channel "   [string trimright [format $format {*}$header]]"
puts $channel "   $rule"
foreach row $rows {
  puts $channel "   [string trimright [format $format {*}$row]]"
}
puts $channel "   $rule"
close $channel
puts "output_edge_table: [llength $rows] rows, $out"
