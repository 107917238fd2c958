#==============================================================
# finish.tcl  Final checks, views, GDS, seal ring and fill
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set_thread_count $flow_threads
file mkdir $report_dir

set ::clock_tree_built 1
set stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_route"}]
flow_load_corners $stage
set block [ord::get_db_block]

#--------------------------------------------------------------
# Final checks
#--------------------------------------------------------------
set faults 0
check_placement -verbose
incr faults [flow_check_macros]
incr faults [flow_check_supplies placed]
set antennas [check_antennas -report_file $report_dir/antenna_final.rpt]
if {![string is integer -strict $antennas]} {
  error "check_antennas gave no count"
}
incr faults $antennas
# Port nets join a pad to its bond pad by overlap and have no wire.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1 && [llength [$net getBTerms]] == 0
      && [$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr unrouted
  }
}
incr faults $unrouted
puts "finish checks: $faults faults ($antennas antenna violations, $unrouted unrouted nets)"

#--------------------------------------------------------------
# Database, DEF, netlist and parasitics
#--------------------------------------------------------------
flow_save 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_abstract_lef $build_dir/6_final.lef

# Extraction drops the router's patches, so it follows the writes. The
# corners scale its capacitance as sign-off does.
eco_read_corners 6_final
flow_report_timing 6_final extracted
flow_report_register_hold 6_final
flow_report_clock 6_final {slow fast}

#--------------------------------------------------------------
# GDS
#--------------------------------------------------------------
# The kit's layouts are merged by path, then the seal ring is drawn at
# the die edge. The kit's fill script fills the front-end layers and the
# top metals inside it, and an own fill in tiles fills Metal1 to Metal5:
# the kit's metal fill keeps 2 um from every wire and left the core's
# 800 um windows under the minimum density of 25%.
set die [$block getDieArea]
set die_um [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set lefs [concat $tech_lef $cell_lef $pad_lefs $sram_lefs]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_dir
# Pads, pad fillers, bond pads and SRAMs keep their own metal
set metal_fill_keepout {^(RM_IHPSG13_.*|sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler[0-9]+|bondpad_.*)$}

proc finish_klayout {log args} {
  if {[catch {exec klayout {*}$args >& $::report_dir/$log.log} message]} {
    puts [flow_read_text $::report_dir/$log.log]
    error "klayout $log failed: $message"
  }
  puts "gds: $log done"
}

finish_klayout stream -zz -r flow/lib/stream.py \
  -rd def_file=$build_dir/6_final.def -rd lefs=$lefs -rd gds_files=$stream_gds \
  -rd tech_file=$stream_tech -rd map_file=$stream_map -rd top=$design_top \
  -rd allow_empty=$stream_allow_empty -rd out=$build_dir/6_1_merged.gds
finish_klayout sealring -n sg13g2 -zz -r $klayout_scripts/sealring.py \
  -rd width=$die_um -rd height=$die_um -rd input=$build_dir/6_1_merged.gds \
  -rd output=$build_dir/6_2_sealed.gds
finish_klayout fill -n sg13g2 -zz -r $klayout_scripts/filler.py \
  -rd output_file=$build_dir/6_3_filled.gds -rd no_metal {*}$fill_options $build_dir/6_2_sealed.gds
finish_klayout metal_fill -zz -r flow/lib/metal_fill.py \
  -rd input=$build_dir/6_3_filled.gds -rd output=$build_dir/6_final.gds -rd keepout=$metal_fill_keepout
if {![file exists $build_dir/6_final.gds]} {
  error "6_final.gds not written"
}
puts "gds: $build_dir/6_final.gds"
if {$faults} {
  error "finish checks failed: $faults faults"
}
