#==============================================================
# grid_def.tcl  Power grid alone as DEF, for its picture
#==============================================================
source flow/sdu_chip/setup.tcl

set database $::env(HANDOFF_DB)
set out      $::env(HANDOFF_OUT)

if {![file exists $database]} {
  error "$database not found"
}
read_db $database
set block [ord::get_db_block]

# Macros and pads stay for their outlines, signal nets and cells go.
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad] && ![string match PAD* [$master getType]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

set shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    incr shapes [llength [$swire getWires]]
  }
}
if {$shapes == 0} {
  error "no supply shapes in $database"
}
write_def $out

# The views that the picture needs with the DEF
set channel [open $out.lefs w]
puts $channel [concat $tech_lef $cell_lef $pad_lefs $sram_lefs]
close $channel
puts "grid: $shapes supply shapes, $removed cells left out, $out"
