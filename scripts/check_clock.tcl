#==============================================================
# check_clock.tcl  Clock insertion delay and skew by corner
#==============================================================
source flow/sdu_chip/setup.tcl
source scripts/spef.tcl

set insertion_limit_ns 3.5
set skew_limit_ns      0.6
set clock_name         clk
set corners            {slow typical fast}

set database ""
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $build_dir/$stage.odb]} {
      set database $build_dir/$stage.odb
      break
    }
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_func}]

proc fail {message} {
  puts "FAIL check_clock: $message"
  exit 1
}

#--------------------------------------------------------------
# Corner libraries
#--------------------------------------------------------------
# Corner names are those of the sign-off configuration, which also names
# its extracted parasitics after them.
set corner_name(slow)    slow_1p08V_125C
set corner_name(typical) typ_1p20V_25C
set corner_name(fast)    fast_1p32V_m40C

set cell_lib(typical)    $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set pad_lib(typical)     $kit_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set sram_libs(typical)   [lmap master $sram_masters {string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib}]

#--------------------------------------------------------------
# One corner
#--------------------------------------------------------------
proc measure {corner} {
  global database spef sdc clock_name corner_name

  foreach lib [concat $::cell_lib($corner) $::pad_lib($corner) $::sram_libs($corner)] {
    if {![file exists $lib]} {
      fail "library $lib not found"
    }
    read_liberty $lib
  }
  read_db $database
  if {$spef ne ""} {
    set file [expr {[file isdirectory $spef] ? "$spef/$corner_name($corner).spef" : $spef}]
    if {![file exists $file]} {
      fail "parasitics $file not found"
    }
    if {[catch {spef_divider $file} divider]} {
      fail $divider
    }
    if {$divider ne "/"} {
      spef_plain_names
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Parasitics: the corner's SPEF when given, else the placement estimate
  if {$spef eq ""} {
    source flow/lib/flow.tcl
    flow_set_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    if {[catch {spef_read $file} annotation]} {
      fail $annotation
    }
    set missing [spef_missing $annotation]
    if {$missing} {
      fail "$missing drivers of $file have no parasitics ($corner)"
    }
    set parasitics $file
  }
  report_worst_slack -max > /dev/null

  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "clock $clock_name not defined by $sdc"
  }

  # Sinks: clock pins of the registers and SRAMs that clk reaches. Clock
  # gates are part of the tree, not sinks.
  set sinks {}
  set candidates [all_registers -clock_pins]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[regexp {_CLK$} [get_full_name $pin]]} {
        lappend candidates $pin
      }
    }
  }
  set unclocked {}
  foreach pin $candidates {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
    } elseif {$clock_name in $clocks && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins reached by no clock, first [lindex $unclocked 0] ($corner)"
  }
  if {![llength $sinks]} {
    fail "no sinks of $clock_name in $database"
  }

  # Latency from the clk port to the sink's active (rising) edge
  set latest  -1e9
  set earliest 1e9
  set sram_count 0
  set latencies {}
  foreach pin $sinks {
    set latency ""
    set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$iterator has_next]} {
      set path   [$iterator next]
      set source [$path start_path]
      if {[get_full_name [$source pin]] eq $clock_name} {
        set arrival [expr {([$path arrival] - [$source arrival]) * 1e9}]
        if {$latency eq "" || $arrival > $latency} {
          set latency $arrival
        }
      }
    }
    $iterator finish
    if {$latency eq ""} {
      fail "no arrival from the $clock_name pad at [get_full_name $pin] ($corner)"
    }
    lappend latencies [list [get_full_name $pin] $latency]
    if {$latency > $latest} {
      set latest $latency
      set latest_pin [get_full_name $pin]
    }
    if {$latency < $earliest} {
      set earliest $latency
      set earliest_pin [get_full_name $pin]
    }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr sram_count
    }
  }
  set skew [expr {$latest - $earliest}]

  # Every sink's latency, latest first
  file mkdir build/checks/clock
  set table [open build/checks/clock/latency_$corner.txt w]
  foreach entry [lsort -real -decreasing -index 1 $latencies] {
    puts $table [format "%-60s %.3f" {*}$entry]
  }
  close $table

  puts [format "corner %-8s clock_insertion_ns %.3f at %s" $corner $latest $latest_pin]
  puts [format "corner %-8s clock_skew_ns %.3f, earliest %.3f at %s" $corner $skew $earliest $earliest_pin]
  puts [format "corner %-8s %d sinks (%d SRAM clock pins), parasitics %s" $corner [llength $sinks] $sram_count $parasitics]
  puts [format "RESULT %s %.4f %.4f" $corner $latest $skew]
}

#--------------------------------------------------------------
# All corners
#--------------------------------------------------------------
if {$database eq ""} {
  fail "no database after clock tree synthesis in $build_dir (4_cts, 5_route or 6_final)"
}
if {![file exists $database]} {
  fail "database $database not found"
}

if {[info exists ::env(CHECK_CORNER)]} {
  measure $::env(CHECK_CORNER)
  exit 0
}

# Each corner is measured in an openroad session of its own, so that no
# arrival mixes the libraries of two corners.
set worst_insertion 0.0
set worst_skew 0.0
puts "check_clock: $database, $sdc"
foreach corner $corners {
  if {[catch {exec env CHECK_CORNER=$corner CHECK_DB=$database \
      openroad -exit -no_init -threads 4 [info script] 2>@1} output]} {
    set shown [lsearch -all -inline -regexp [split $output "\n"] {FAIL|Error|ERROR}]
    puts [join [expr {[llength $shown] ? $shown : [lrange [split $output "\n"] end-20 end]}] "\n"]
    fail "the $corner corner did not run"
  }
  set result [regexp -inline -line {^RESULT (\S+) (\S+) (\S+)$} $output]
  if {![llength $result]} {
    puts $output
    fail "no result at the $corner corner"
  }
  foreach line [split $output "\n"] {
    if {[string match "corner *" $line]} {
      puts $line
    }
  }
  lassign $result -> name insertion skew
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  set worst_skew      [expr {max($worst_skew, $skew)}]
}

set verdict [expr {$worst_insertion <= $insertion_limit_ns && $worst_skew <= $skew_limit_ns ? "PASS" : "FAIL"}]
puts [format "%s check_clock: clock_insertion_ns %.3f (limit %.1f), clock_skew_ns %.3f (limit %.1f), worst of %s" \
  $verdict $worst_insertion $insertion_limit_ns $worst_skew $skew_limit_ns [join $corners ", "]]
exit [expr {$verdict ne "PASS"}]
