#==============================================================
# liberty.tcl  Timing model of the chip at one corner
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl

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

# The clock tree builder escapes the slashes in names under a kept
# module, and extraction writes them plain. The names are made plain
# here, as for extraction, so that every net of the SPEF is found.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

#--------------------------------------------------------------
# Constraints and parasitics
#--------------------------------------------------------------
set ::clock_tree_built 1
flow_read_sdc $sdc

if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider]} {
  error "$spef has no *DIVIDER line"
}
sta::set_path_divider [lindex $divider 1]
read_spef $spef
sta::set_path_divider /

# Drivers without parasitics may only be ports and pads, which meet
# their bond pads by overlap, and outputs that drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation of $spef not reported"
}
set block [ord::get_db_block]
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [$block findBTerm $name] ne "NULL"} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    puts "no parasitics: $name"
    incr missing
    continue
  }
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isPad] || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  puts "no parasitics: $name"
  incr missing
}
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
