#==============================================================
# liberty.tcl  Timing model of the chip at one corner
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

#--------------------------------------------------------------
# Corner views
#--------------------------------------------------------------
set cell_lib(typical)  $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set pad_lib(typical)   $kit_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set sram_libs(typical) [lmap master $sram_masters {string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib}]

if {![info exists cell_lib($corner)]} {
  error "unknown corner $corner"
}
foreach path [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner) $database $spef] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

# One corner a session: with several corners loaded, the model of the
# fast corner was written with the delays of the slow one.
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
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation of $spef not reported"
}
set missing [spef_missing $annotation]
if {$missing} {
  error "$missing drivers of $spef have no parasitics"
}
puts "parasitics: $spef, $unannotated drivers without a load or at a pad"

# sort_clk is a clock generated on its own output port, which the model
# would time against itself. Without it, the port is an output of clk.
delete_generated_clock [get_clocks sort_clk]

#--------------------------------------------------------------
# Model
#--------------------------------------------------------------
set name [file rootname [file tail $out]]
write_timing_model -library_name $name -cell_name $design_top $out

set text [flow_read_text $out]
if {![regexp "cell \\(\"?$design_top\"?\\)" $text] || [regexp -all {timing_type} $text] == 0} {
  error "$out holds no timing arcs of $design_top"
}
puts "liberty: $out, [regexp -all {timing_type} $text] arcs"
