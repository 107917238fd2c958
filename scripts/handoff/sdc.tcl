#==============================================================
# sdc.tcl  Constraints of one mode on the final chip
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl

set mode     $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DB)
set out      $::env(HANDOFF_OUT)
set sdc      constraints/$mode.sdc
set report_dir [file dirname $out]/logs

foreach path [list $database $sdc] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

foreach lib [concat $cell_lib(slow) $pad_lib(slow) $sram_libs(slow)] {
  read_liberty $lib
}
read_db $database

# The mode's file as the flow reads it after the clock tree, with
# propagated clocks, written back flat with every sourced file resolved
set ::clock_tree_built 1
flow_read_sdc $sdc
write_sdc -no_timestamp -digits 4 $out

set text [flow_read_text $out]
foreach command {create_clock set_input_transition set_load set_timing_derate} {
  if {![regexp -line "^$command " $text]} {
    error "$out holds no $command"
  }
}
puts "sdc: $out, [llength [all_clocks]] clocks"
