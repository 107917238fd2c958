#==============================================================
# pin_timing.tcl  Slack at the pins from sign-off's timing
#==============================================================
# tclsh pin_timing.tcl SIGNOFF_DIR RUN OUT.rst [-pending RUN PATTERN...]
if {[llength $argv] < 3} {
  puts stderr "usage: tclsh pin_timing.tcl SIGNOFF_DIR RUN OUT.rst \[-pending RUN PATTERN...\]"
  exit 1
}
lassign $argv signoff_dir run out
set pending_run ""
set pending {}
if {[lindex $argv 3] eq "-pending"} {
  set pending_run [lindex $argv 4]
  set pending [lrange $argv 5 end]
}

set modes   {func bist shift}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Pins by interface, in the order of the table, matched without the bit index
set groups {
  det_data[15:0]  det_data
  det_frame       det_frame
  sort_clk        sort_clk
  sort_data[15:0] sort_data
  sort_valid      sort_valid
  spi_cs_n        spi_cs_n
  spi_mosi        spi_mosi
  spi_miso        spi_miso
  stat_*          stat_*
  rst_n           rst_n
  scan_en         scan_en
  scan_in[3:0]    scan_in
  scan_out[3:0]   scan_out
}

proc group_of {port} {
  set base [regsub {\[.*} $port {}]
  foreach {name pattern} $::groups {
    if {[string match $pattern $base]} {
      return $name
    }
  }
  return ""
}

#--------------------------------------------------------------
# Worst slack of each interface, mode, corner and side
#--------------------------------------------------------------
# An endpoint at an output pin, or a path from an input pin. Recovery
# and removal at the reset pins count as setup and hold.
foreach mode $modes {
  foreach {corner folder} $corners {
    set path $signoff_dir/timing/$mode/$folder/sta.tsv
    if {![file exists $path]} {
      puts stderr "pin_timing: $path not found"
      exit 1
    }
    set channel [open $path r]
    set ports {}
    set slacks {}
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        port  { dict set ports [lindex $fields 1] 1 }
        slack { lappend slacks [lrange $fields 1 6] }
        end   { set ended 1 }
      }
    }
    close $channel
    if {![info exists ended] || ![dict size $ports]} {
      puts stderr "pin_timing: $path is incomplete"
      exit 1
    }
    unset ended
    foreach slack $slacks {
      lassign $slack side role at_port value endpoint startpoint
      set port [expr {[dict exists $ports $endpoint] ? $endpoint : $startpoint}]
      if {![dict exists $ports $port] || [set group [group_of $port]] eq ""} {
        continue
      }
      set key [list $mode $group $corner $side]
      if {![info exists worst($key)] || $value < $worst($key)} {
        set worst($key) $value
      }
    }
  }
}

#--------------------------------------------------------------
# Table
#--------------------------------------------------------------
proc cell {key group} {
  if {![info exists ::worst($key)]} {
    return --
  }
  foreach pattern $::pending {
    if {[string match $pattern [regsub {\[.*} $group {}]]} {
      return "($::pending_run)"
    }
  }
  format %+.3f $::worst($key)
}

set header {Mode Pins {Setup slow (ns)} {Setup fast (ns)} {Hold slow (ns)} {Hold fast (ns)}}
set rows {}
foreach mode $modes {
  foreach {group pattern} $groups {
    set row [list $mode $group]
    set found 0
    foreach {side corner} {max slow max fast min slow min fast} {
      set key [list $mode $group $corner $side]
      incr found [info exists worst($key)]
      lappend row [cell $key $group]
    }
    if {$found} {
      lappend rows $row
    }
  }
}

set widths [lmap cell $header {string length $cell}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule   [join [lmap width $widths {string repeat = $width}] "  "]
set format [join [lmap width $widths {string cat %-$width s}] "  "]
set channel [open $out w]
puts $channel ".. table:: Worst slack at the pins (run $run)\n"
puts $channel "   $rule"
puts $channel "   [string trimright [format $format {*}$header]]"
puts $channel "   $rule"
foreach row $rows {
  puts $channel "   [string trimright [format $format {*}$row]]"
}
puts $channel "   $rule"
close $channel
puts "pin_timing: [llength $rows] rows, $out"
