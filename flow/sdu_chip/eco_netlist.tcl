#==============================================================
# eco_netlist.tcl  Flattened ECO netlist for the cone search
#==============================================================
yosys -import
source flow/sdu_chip/setup.tcl

read_liberty -lib $cell_lib(slow)
read_liberty -lib $pad_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty -lib $lib
}
read_verilog $build_dir/1_synth.v
hierarchy -check -top $design_top
flatten
write_json $build_dir/eco_flat.json
