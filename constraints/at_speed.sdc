#==============================================================
# at_speed.sdc  Clocks, interfaces and crossings at 120 MHz
#==============================================================

#--------------------------------------------------------------
# Clocks
#--------------------------------------------------------------
set clk_period      8.333
set det_clk_period  20.0
set spi_sclk_period 80.0

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name det_clk  -period $det_clk_period  [get_ports det_clk]
create_clock -name spi_sclk -period $spi_sclk_period [get_ports spi_sclk]

# The sort_clk divider toggles on the falling edge of clk, so the
# forwarded clock rises on the first falling edge of its master.
create_generated_clock -name sort_clk -source [get_ports clk] \
  -edges {2 4 6} [get_ports sort_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency -source [get_clocks sort_clk]
  set_propagated_clock [all_clocks]
} else {
  # Until the tree is built, sort_clk is ideal and lacks the divider's
  # clock-to-output and pad delay, which the sort data carry. Both are
  # estimated as its source latency.
  set_clock_latency -source 4.8 [get_clocks sort_clk]
}

source [file join [file dirname [info script]] electrical.sdc]

#--------------------------------------------------------------
# Detector bus, det_clk
#--------------------------------------------------------------
set det_inputs [get_ports {det_frame det_data[*]}]

set_input_delay -clock det_clk -max 4.5 $det_inputs
set_input_delay -clock det_clk -min 0.5 $det_inputs
set_input_delay -clock det_clk -clock_fall -max 4.5 -add_delay $det_inputs
set_input_delay -clock det_clk -clock_fall -min 0.5 -add_delay $det_inputs

#--------------------------------------------------------------
# Sort-decision bus, sort_clk
#--------------------------------------------------------------
set sort_outputs [get_ports {sort_valid sort_data[*]}]

set_output_delay -clock sort_clk -max 7.5 $sort_outputs
set_output_delay -clock sort_clk -min 0.0 $sort_outputs

# A sort word is launched on the rising clk edge 1.5 core periods
# before the sort_clk edge that samples it, and holds for a whole
# sort_clk period. The transmitter changes its outputs only in the
# clk cycle where sort_clk is high, so the check starts one clk
# period earlier than the nearest launch edge, and hold follows it.
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $sort_outputs
set_multicycle_path 1 -hold  -start -from [get_clocks clk] -to $sort_outputs

#--------------------------------------------------------------
# SPI, spi_sclk
#--------------------------------------------------------------
# In mode 0 the host drives spi_mosi and spi_cs_n from the falling
# edge of spi_sclk and samples spi_miso on the rising edge, which is
# also the edge that launches it.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]

set_input_delay  -clock spi_sclk -clock_fall -max 35.0 $spi_inputs
set_input_delay  -clock spi_sclk -clock_fall -min 0.0  $spi_inputs
set_output_delay -clock spi_sclk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

#--------------------------------------------------------------
# Status and scan ports, clk
#--------------------------------------------------------------
set level_outputs [get_ports {stat_* scan_out*}]

# The status pins are register outputs that the board reads as
# levels, with no clock, and the scan outputs carry nothing while
# scan_en is 0. Each must settle within 25 ns of the clock edge that
# changes it, and has no hold requirement.
set_max_delay 25.0 -to $level_outputs
set_false_path -hold -to $level_outputs

#--------------------------------------------------------------
# Chip reset
#--------------------------------------------------------------
# rst_n is asynchronous to every clock. The interface specification
# (section 8) counts the release from edge 0, the first rising clk or
# det_clk edge at least 3 ns after rst_n rises at the pin, and each
# domain leaves reset after its edge 1. The release must therefore reach
# the first stage of each reset synchronizer within 3 ns, recovery
# included and clock latency ignored. The second stages are sampled one
# edge later, and the SPI frame logic is idle while spi_sclk is stopped
# and is released by spi_cs_n, so every other path from rst_n is bounded
# to one core period. Removal is not checked because no clock is related
# to it.
set reset_sync_first [get_pins {u_core/u_*_reset_sync/stage_q[0]*/RESET_B}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync_first
set_false_path -hold -from [get_ports rst_n]

#--------------------------------------------------------------
# Clock-domain crossings
#--------------------------------------------------------------
# det_clk and clk are asynchronous. The paths between them end at
# synchronizer first stages: the event buffer's Gray write and
# release pointers, the Gray-coded drop and frame error counters,
# the receiver's quiet flag, the level that lets it take frames, and
# its reset request. Each path is bounded to one core period so that
# a Gray word keeps its code at the far side, and hold is not checked
# across the clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks det_clk]

# spi_sclk and clk are asynchronous. The request toggle ends at a
# synchronizer, and the held request words and the read word are
# sampled only after a synchronized handshake or a turnaround of
# eight SPI clocks. One core period bounds them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# spi_cs_n reaches clk only at the first stage of the synchronizer that
# enables the frame logic after rst_n. Its input delay of 35 ns belongs
# to spi_sclk, so the path from the pin is bounded to that delay plus
# one core period, like the other crossings.
set_max_delay [expr {35.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
