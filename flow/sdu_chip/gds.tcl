#==============================================================
# gds.tcl  GDS, seal ring and fill of the final database
#==============================================================
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
file mkdir $report_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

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
