#==============================================================
# synth.tcl  Yosys synthesis of sdu_chip
#==============================================================
yosys -import
source flow/sdu_chip/setup.tcl

set rtl_files [regexp -all -inline {\S+} $::env(RTL_FILES)]
set netlist   $build_dir/1_synth.v

# Kit cells, pads and SRAMs as black boxes
read_liberty -lib $cell_lib(slow)
read_liberty -lib $pad_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty -lib $lib
}

# Elaboration
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Generic synthesis, hierarchy kept. State machines keep the RTL's
# encoding and flops take the names of the nets they drive, so that the
# final netlist can be matched to the RTL register by register.
synth -top $design_top -noabc -nofsm
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

# Flops, then logic, on the slow corner
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero
abc -liberty $cell_lib(slow) {*}$dont_use_args -D $synth_period_ps -script $synth_abc_script
opt_clean -purge

# Constants and multi-bit assignments
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
splitnets
opt_clean -purge

# Reports and netlist
file mkdir $report_dir
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -top $design_top -liberty $cell_lib(slow)
write_verilog -noexpr -noattr -nohex -nodec $netlist
