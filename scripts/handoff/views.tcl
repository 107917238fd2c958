#==============================================================
# views.tcl  Abstract and netlists of the final chip
#==============================================================
set database $::env(HANDOFF_DB)
set out_dir  $::env(HANDOFF_DIR)
set top      sdu_chip

if {![file exists $database]} {
  error "$database not found"
}
read_db $database
set block [ord::get_db_block]
file mkdir $out_dir

#--------------------------------------------------------------
# Abstract
#--------------------------------------------------------------
# Outline, the bond pad pins on TopMetal2 and a blockage on every layer
write_abstract_lef $out_dir/$top.lef

#--------------------------------------------------------------
# Netlists
#--------------------------------------------------------------
# Cells without a signal pin (fill, pad fillers, corners) are left out
# of the plain netlist and kept in the one with supplies, which serves
# LVS.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/$top.v
write_verilog -include_pwr_gnd $out_dir/${top}_pg.v

#--------------------------------------------------------------
# Views read back
#--------------------------------------------------------------
proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set lef [read_text $out_dir/$top.lef]
set pins [regexp -all -line {^\s*PIN } $lef]
if {![regexp "MACRO $top" $lef] || $pins != [llength [$block getBTerms]] || ![regexp {OBS} $lef]} {
  error "$out_dir/$top.lef holds $pins pins of [llength [$block getBTerms]], or no outline or blockage"
}
foreach netlist [list $out_dir/$top.v $out_dir/${top}_pg.v] {
  if {![regexp "module $top" [read_text $netlist]]} {
    error "$netlist holds no module $top"
  }
}
if {![regexp {\.VDD\(VDD\)} [read_text $out_dir/${top}_pg.v]]} {
  error "$out_dir/${top}_pg.v has no supply connections"
}
puts "views: $pins pins, [llength $physical] physical cells left out of $top.v ([join $physical {, }])"
