#==============================================================
# output_edges.tcl  Output pad delay and edges at one corner
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source scripts/spef.tcl

set corner   $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set spef     $::env(HANDOFF_SPEF)
set out      $::env(HANDOFF_OUT)
set sdc      $sdc_func
set report_dir [file dirname $out]/logs

if {![info exists cell_lib($corner)]} {
  error "unknown corner $corner"
}
foreach path [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner) $database $spef $sdc] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

foreach lib [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner)] {
  read_liberty $lib
}
read_db $database

spef_plain_names

#--------------------------------------------------------------
# Constraints and parasitics
#--------------------------------------------------------------
set ::clock_tree_built 1
flow_read_sdc $sdc

set annotation [spef_read $spef]
set_cmd_units -time ns -capacitance pF

set unannotated {}
foreach line [split $annotation \n] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

#--------------------------------------------------------------
# Output pads
#--------------------------------------------------------------
proc output_pad {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "output $port has no output pad"
}

# The delay calculator's own report of one arc, for the figures and the
# table points around them. A load or input slew outside the pad's
# tables would be extrapolated, so it stops the script.
proc arc_figures {pad side} {
  set name [$pad getName]
  sta::redirect_string_begin
  report_dcalc -from [get_pins $name/c2p] -to [get_pins $name/pad] -$side -digits 6
  set lines [split [sta::redirect_string_end] \n]

  set figures {}
  foreach {edge arrow} {rise ^ fall v} {
    set at [lsearch -exact $lines "c2p $arrow -> pad $arrow"]
    if {$at < 0} {
      error "$name: no $edge arc from c2p to pad"
    }
    set block [join [lrange $lines $at [lsearch -start $at -regexp $lines {^Slew = }]] \n]
    if {![regexp {input_net_transition = ([0-9.]+)} $block -> slew] ||
        ![regexp {total_output_net_capacitance = ([0-9.]+)\s*\n\|\s*([0-9.]+)\s+([0-9.]+)} $block -> load load_low load_high] ||
        ![regexp {\n\s*([0-9.]+) \|[^\n]*\n\s*([0-9.]+) \|} $block -> slew_low slew_high] ||
        ![regexp {\nDelay = ([0-9.]+)} $block -> delay] ||
        ![regexp {\nSlew = ([0-9.]+)} $block -> edge_slew]} {
      error "$name: report_dcalc of the $edge arc not understood"
    }
    if {$load < $load_low || $load > $load_high || $slew < $slew_low || $slew > $slew_high} {
      error "$name: $edge arc at $load pF and $slew ns lies outside the pad's tables"
    }
    lappend figures $slew $delay $edge_slew
  }
  return [list $load {*}$figures]
}

#--------------------------------------------------------------
# Figures
#--------------------------------------------------------------
set lines [list [join [list corner $corner] \t]]
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  set pad [output_pad $port]
  set driver [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins [$pad getName]/c2p]] -filter direction==output]]
  if {[dict exists $unannotated $driver]} {
    error "$driver, which drives [$pad getName]/c2p, has no parasitics in $spef"
  }
  foreach side {max min} {
    lappend lines [join [list edge $port [$pad getName] [[$pad getMaster] getName] $side {*}[arc_figures $pad $side]] \t]
  }
}
lappend lines end

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "output_edges: [llength [all_outputs]] outputs, $out"
