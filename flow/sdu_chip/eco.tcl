#==============================================================
# eco.tcl  Repair round on the routed database
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
flow_load_corners 5_route
set_dont_use $synth_dont_use
set block [ord::get_db_block]

eco_read_corners 5_2_eco_before
flow_report_timing 5_2_eco_before extracted
flow_report_register_hold 5_2_eco_before
flow_report_clock 5_2_eco_before {slow fast}

remove_fillers
set before [eco_cells]

#--------------------------------------------------------------
# Balance chain ends
#--------------------------------------------------------------
# The last buffer of a balance chain drives a whole unit of flops, and a
# sg13g2_buf_4 there gave the late tail of the tree and its clock slew.
set driver [[ord::get_db] findMaster sg13g2_buf_8]
set chains 0
foreach inst [$block getInsts] {
  if {![string match clock_balance_* [$inst getName]]} {
    continue
  }
  set loads [clock_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] > 1 && [[$inst getMaster] getName] ne [$driver getName]} {
    $inst swapMaster $driver
    incr chains
  }
}
puts "eco: $chains balance chain ends made stronger"

#--------------------------------------------------------------
# Detector port registers
#--------------------------------------------------------------
# The pad's falling output is about 1 ns slower than its rising one at
# the slow corner, so the low-half capture flops of the DDR bus are
# clocked 1.3 ns after the rising ones. The rising port registers get a
# delay chain in front of their clock pins up to the latest falling one.
set det_period [get_property [get_clocks det_clk] period]
set port_regs {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[regexp {^det_(data\[\d+\]|frame)$} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      set output [[$iterm getInst] findITerm p2c]
      if {$output ne "NULL"} {
        lappend queue [list [$output getNet] 0]
      }
    }
  }
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *dfrbp* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set clock_pin [get_pins [$inst getName]/CLK]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival > $det_period / 2} {
          set arrival [expr {$arrival - $det_period / 2}]
        }
        dict set port_regs [$inst getName] $arrival
      }
    } elseif {$depth < 8} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}
if {[dict size $port_regs] != 25} {
  error "[dict size $port_regs] detector port registers found, 25 expected"
}
set latest [tcl::mathfunc::max {*}[dict values $port_regs]]
set groups {}
dict for {name arrival} $port_regs {
  if {$latest - $arrival > $balance_tolerance_ns} {
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
  }
}
set count 0
dict for {net_name members} $groups {
  set pins  [lmap member $members {lindex $member 0}]
  set early [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
  set steps [expr {int(round(($latest - $early) / $balance_step_ns))}]
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [clock_centre $iterm] 0}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [clock_centre $iterm] 1}]] / [llength $pins]}]
  set net [$block findNet $net_name]
  for {set i 0} {$i < $steps} {incr i} {
    set net [clock_buffer clock_port_$count $balance_buffer $x $y $net $pins]
    incr count
  }
}
puts [format "eco: %d detector port registers, latest %.3f ns, %d delay buffers" [dict size $port_regs] $latest $count]

#--------------------------------------------------------------
# Repair
#--------------------------------------------------------------
# The corner parasitics give sign-off's own worst setup slack on the
# routed chip. A margin is kept for the routing that follows.
set eco_setup_margin_ns 0.15
set eco_hold_margin_ns  0.10
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin_ns -repair_tns 100 -max_utilization 75 \
  -sequence sizeup,swap,buffer
repair_timing -hold -hold_margin $eco_hold_margin_ns -max_utilization 75
repair_timing -setup -setup_margin $eco_setup_margin_ns -max_utilization 75 -sequence sizeup,swap
set_case_analysis 0 [get_ports scan_en]
detailed_placement

puts "eco: [eco_count_changed $before] cells added, resized or moved"
flow_save 5_2_eco_repair
