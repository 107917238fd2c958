#==============================================================
# skew.tcl  Clock skew trim on the routed database
#==============================================================

# Arrival of the clock's rising edge at every sink, in ns from the clock
# port, as the skew check measures it: register clock pins and SRAM
# clock pins that the clock reaches, clock gates aside. The latest path
# over the loaded corners is the slow one. Sinks are kept by their
# database pin, whose name differs from the timer's in its escapes.
proc skew_arrivals {clock} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set candidates [all_registers -clock_pins]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[regexp {_CLK$} [get_full_name $pin]]} {
        lappend candidates $pin
      }
    }
  }
  set arrivals {}
  foreach pin $candidates {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set latency ""
    set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$iterator has_next]} {
      set path   [$iterator next]
      set source [$path start_path]
      if {[get_full_name [$source pin]] eq $clock} {
        set arrival [expr {([$path arrival] - [$source arrival]) * 1e9}]
        if {$latency eq "" || $arrival > $latency} {
          set latency $arrival
        }
      }
    }
    $iterator finish
    if {$latency ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      set ::skew_name($iterm) [get_full_name $pin]
      dict set arrivals $iterm $latency
    }
  }
  if {![dict size $arrivals]} {
    error "no sinks of $clock"
  }
  return $arrivals
}

# Sink groups of the run record
proc skew_group {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[string match *BIST_CLK [[$iterm getMTerm] getName]] ? "sram_bist" : "sram_clock"}]
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      return falling
    }
  }
  return register
}

proc skew_report {label arrivals} {
  set groups {}
  dict for {name arrival} $arrivals {
    dict lappend groups [skew_group $name] $arrival
  }
  set all [dict values $arrivals]
  puts [format "eco: clock %s: %d sinks %.3f to %.3f ns, skew %.3f ns" $label [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  foreach group {register falling sram_clock sram_bist} {
    if {[dict exists $groups $group]} {
      set values [dict get $groups $group]
      puts [format "eco: clock %s %-10s %5d sinks %.3f to %.3f ns" $label $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# Window of the given width that leaves the fewest sinks outside, and
# whose top is not later than the latest sink
proc skew_window {arrivals width} {
  set values [lsort -real [dict values $arrivals]]
  set top [lindex $values end]
  set best ""
  for {set low [lindex $values 0]} {$low + $width <= $top + 1e-9} {set low [expr {$low + 0.005}]} {
    set outside 0
    foreach value $values {
      if {$value < $low || $value > $low + $width} {
        incr outside
      }
    }
    if {$best eq "" || $outside < [lindex $best 0]} {
      set best [list $outside $low]
    }
  }
  if {$best eq ""} {
    return [list [lindex $values 0] $top]
  }
  set low [lindex $best 1]
  return [list $low [expr {$low + $width}]]
}

# Sinks below a clock cell's output, through buffers, inverters and gates
proc skew_cone {inst arrivals} {
  set cone {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[dict exists $arrivals $load]} {
          lappend cone $load
        } elseif {![[[$load getInst] getMaster] isBlock]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $cone
}

# Clock input of a tree cell
proc skew_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# A balance chain buffer whose output feeds one cell is taken out, its
# loads joined to its input net.
proc skew_remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Late end: each sink above the window loses one balance chain buffer
# above it at a time, while every sink below that buffer stays inside
# the window. Early end: sinks below the window get whole delay steps
# beside their net's driver, while the latest of them stays inside.
proc skew_trim {clock width step} {
  set arrivals [skew_arrivals $clock]
  skew_report before $arrivals
  lassign [skew_window $arrivals $width] low high
  puts [format "eco: clock window %.3f to %.3f ns" $low $high]
  set block [ord::get_db_block]

  set removed 0
  set refused {}
  while {1} {
    set latest ""
    dict for {name arrival} $arrivals {
      if {$arrival > $high && $name ni $refused && ($latest eq "" || $arrival > [dict get $arrivals $latest])} {
        set latest $name
      }
    }
    if {$latest eq ""} {
      break
    }
    set iterm $latest
    set chosen ""
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {![string match clock_balance_* $name] && ![string match clock_trim_* $name]} {
        if {[string match clock_trunk_* $name] || [string match clock_tap_* $name]} {
          break
        }
      } elseif {[llength [[[$inst findITerm X] getNet] getITerms]] == 2} {
        set cone [skew_cone $inst $arrivals]
        set delay [expr {([get_property [get_pins $name/X] arrival_max_rise]
                          - [get_property [get_pins $name/A] arrival_max_rise])}]
        set lowest [tcl::mathfunc::min {*}[lmap sink $cone {dict get $arrivals $sink}]]
        if {$delay > 0 && $lowest - $delay >= $low} {
          set chosen [list $inst $cone $delay]
          break
        }
      }
      set iterm [skew_clock_input $inst]
      if {$iterm eq ""} {
        break
      }
    }
    if {$chosen eq ""} {
      lappend refused $latest
      puts [format "eco: clock late %s %.3f ns, no chain buffer to take out" $::skew_name($latest) [dict get $arrivals $latest]]
      continue
    }
    lassign $chosen inst cone delay
    puts [format "eco: clock late %s %.3f ns, %s taken out (%.3f ns, %d sinks)" \
      $::skew_name($latest) [dict get $arrivals $latest] [$inst getName] $delay [llength $cone]]
    foreach sink $cone {
      dict set arrivals $sink [expr {[dict get $arrivals $sink] - $delay}]
    }
    skew_remove_buffer $inst
    incr removed
  }

  set early {}
  dict for {iterm arrival} $arrivals {
    if {$arrival < $low} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  set added 0
  dict for {net pins} $early {
    set values [lmap iterm $pins {dict get $arrivals $iterm}]
    set steps [expr {int(ceil(($low - [tcl::mathfunc::min {*}$values]) / $step))}]
    while {$steps > 0 && [tcl::mathfunc::max {*}$values] + $steps * $step > $high} {
      incr steps -1
    }
    if {$steps < 1} {
      puts [format "eco: clock early %s %.3f ns, no room for a step" $net [tcl::mathfunc::min {*}$values]]
      continue
    }
    set gap [expr {$steps * $step + $::balance_tolerance_ns / 2}]
    incr added [eco_clock_delay_pins clock_trim $gap $pins]
    puts [format "eco: clock early %s %d sinks from %.3f ns, %d steps" $net [llength $pins] \
      [tcl::mathfunc::min {*}$values] $steps]
  }
  puts "eco: clock trim took out $removed chain buffers and added $added"
  return [expr {$removed + $added}]
}
