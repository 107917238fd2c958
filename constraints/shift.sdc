#==============================================================
# shift.sdc  Scan shift and capture mode of sdu_chip
#==============================================================

#--------------------------------------------------------------
# Mode
#--------------------------------------------------------------
# Test mode puts clk on the det_clk and spi_sclk branches and takes
# every reset from rst_n. scan_en is left free, so that both shift
# (scan_en 1) and capture (scan_en 0) are timed on the common clock.
set_case_analysis 1 [get_ports test_mode]

#--------------------------------------------------------------
# Clock
#--------------------------------------------------------------
set clk_period 40.0

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] electrical.sdc]

#--------------------------------------------------------------
# Tester ports, clk
#--------------------------------------------------------------
# Inputs change 5 to 15 ns after the rising clk edge at its pin, and
# outputs are strobed 5 ns before the next one. The falling-edge
# registers at the chain heads then capture clean data as well.
set tester_inputs  [get_ports {det_frame det_data[*] spi_mosi spi_cs_n scan_en scan_in[*]}]
set tester_outputs [all_outputs]

set_input_delay  -clock clk -max 15.0 $tester_inputs
set_input_delay  -clock clk -min 5.0  $tester_inputs
set_output_delay -clock clk -max 5.0  $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs

#--------------------------------------------------------------
# Chip reset
#--------------------------------------------------------------
# In test mode rst_n drives every register reset directly, and the
# tester releases it with no relation to clk. The release is bounded
# to half a shift period, and removal is not checked.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
