#==============================================================
# setup.tcl  Flow settings of sdu_chip by stage
#==============================================================

#--------------------------------------------------------------
# Design
#--------------------------------------------------------------
set design_top        sdu_chip
set build_dir         [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sdu_chip"}]
set report_dir        $build_dir/reports
set flow_threads      8

#--------------------------------------------------------------
# Kit views
#--------------------------------------------------------------
# Technology, cell and pad views are the platform copies that sign-off reads.
set kit_dir           $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters      {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set tech_lef          $kit_dir/lef/sg13g2_tech.lef
set cell_lef          $kit_dir/lef/sg13g2_stdcell.lef
set pad_lefs          [list $kit_dir/lef/sg13g2_io.lef $kit_dir/lef/bondpad_70x70.lef]
set sram_lefs         [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]

set cell_lib(slow)    $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)    $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set pad_lib(slow)     $kit_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set pad_lib(fast)     $kit_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set sram_libs(slow)   [lmap master $sram_masters {string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib}]
set sram_libs(fast)   [lmap master $sram_masters {string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib}]

#--------------------------------------------------------------
# Constraints
#--------------------------------------------------------------
set sdc_func          [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]

#--------------------------------------------------------------
# Synthesis
#--------------------------------------------------------------
set synth_period_ps   8333
# Pads, clock gates (the RTL places its own) and the bus keeper are never
# mapped or sized.
set synth_dont_use    {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set synth_tie_high    {sg13g2_tiehi L_HI}
set synth_tie_low     {sg13g2_tielo L_LO}

# Delay mapping without ABC's own buffering, which the placer's repair redoes with wire loads.
set synth_abc_script  "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

#--------------------------------------------------------------
# Floorplan
#--------------------------------------------------------------
set core_utilization  0.53
set utilization_band  {0.50 0.62}
set place_site        CoreSite

# Core side and margin are multiples of 30.24 um (63 sites, 8 rows), so that
# rows, tracks and cell pins share one grid. The core side is rounded to the
# nearest, and the margin of 350 um (ring, pads, bond pads, seal-ring offset)
# up to 362.88 um.
set core_grid_um      30.24
set die_margin_um     362.88

# Pad ring: 70 um seal-ring offset, 70 um bond pads, 180 um pads
set pad_depth_um      180.0
set pad_offset_um     140.0
set pad_corner        sg13g2_Corner
set pad_bond          bondpad_70x70
set pad_bond_um       70.0
set pad_fillers       {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_gap_um        5.0

# Pad order on each edge, from the west or south end. Ports name their
# pads, and supply pads are named by edge.
set pad_order(west) [concat \
  [lmap bit {0 1 2 3 4 5 6 7} {string cat det_data\[$bit\]}] \
  u_pad_vdd_west0 det_clk det_frame u_pad_vss_west0 \
  [lmap bit {8 9 10 11 12 13 14 15} {string cat det_data\[$bit\]}]]
set pad_order(east) [concat \
  [lmap bit {0 1 2 3 4 5 6 7} {string cat sort_data\[$bit\]}] \
  u_pad_vdd_east0 sort_clk sort_valid u_pad_vss_east0 \
  [lmap bit {8 9 10 11 12 13 14 15} {string cat sort_data\[$bit\]}]]
set pad_order(north) {u_pad_vdd_north0 u_pad_vss_north0 stat_run stat_overrun stat_bist_done stat_bist_fail
  u_pad_vdd_north1 u_pad_vss_north1 u_pad_iovdd_north u_pad_iovss_north}
set pad_order(south) {clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set pad_order(south_supply) {u_pad_vdd_south0 u_pad_vss_south0}
set pad_order(south_io)     {u_pad_iovdd_south u_pad_iovss_south}

# SRAM plan: edge the SRAM is flush with, orientation, side its pins face
set sram_plan {
  u_mtx0  south MX    north
  u_mtx1  south MX    north
  u_mtx2  south MX    north
  u_evbuf west  R90   east
  u_gmem0 east  MXR90 west
  u_gmem1 east  MXR90 west
  u_hist0 -     R0    south
  u_hist1 -     R0    south
  u_hist2 north R0    south
  u_hist3 north R0    south
}
set macro_halo_um     10.0
set macro_channel_um  40.0
set hist_channel_um   150.0
set sort_tx_band_um   150.0
set mtx_strip_west_um 260.0

#--------------------------------------------------------------
# Power grid
#--------------------------------------------------------------
set pdn_ring_width    10.0
set pdn_ring_spacing  5.0
set pdn_ring_offset   3.0
set pdn_tm1_width     4.0
set pdn_tm1_pitch     75.6
set pdn_tm2_width     8.0
set pdn_tm2_pitch     75.6
set pdn_m5_width      4.0
set pdn_m5_pitch      30.0
set pdn_turned_width  4.0
set pdn_turned_pitch  25.2
# TopMetal2 space beside a line over 5 um wide, run over 50 um (TM2.bR)
set pdn_tm2_wide_space 5.0
set pdn_tm2_wide_width 5.0
set pdn_tm2_wide_run   50.0

#--------------------------------------------------------------
# Placement
#--------------------------------------------------------------
set place_density     0.62

# Setup is repaired with margin, since routed wires come out longer than
# the placement estimate.
set setup_margin_ns   0.3

set signal_layers     Metal2-Metal5
set clock_layers      Metal4-Metal5
set layer_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

#--------------------------------------------------------------
# Scan
#--------------------------------------------------------------
set scan_chains       4

#--------------------------------------------------------------
# Clock tree
#--------------------------------------------------------------
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16

# The Liberty fanout limit of 8 holds for clock nets too, so a leaf
# cluster takes 8 sinks at most.
set cts_cluster_size  8
set clock_fanout_limit 8
set cts_cluster_um    100
set cts_buffer_um     300

# Trunk from the clk pad to a root at the core centre: buffers at most
# trunk_step_um apart along a corridor east of the west strip, then an
# H of two branch buffers and four quadrant taps.
set trunk_buffer      sg13g2_buf_16
set trunk_step_um     300.0
set trunk_corridor_um 30.0
set tap_clearance_um  15.0

# Clock gates and free sinks that arrive earlier than the latest by more
# than the tolerance get delay buffers, SRAM clock pins included.
set balance_buffer    sg13g2_buf_4
set balance_tolerance_ns 0.12
set balance_step_ns   0.15
set balance_rounds    4

# Double width and spacing for the trunk and tap nets
set clock_ndr_width   {Metal4:Metal5 0.4}
set clock_ndr_spacing {Metal4:Metal5 0.42}

set hold_margin_ns    0.05
set cts_setup_margin_ns 0.1

#--------------------------------------------------------------
# Routing
#--------------------------------------------------------------
set antenna_cell      sg13g2_antennanp
set antenna_rounds    5
set antenna_margin    30
set antenna_route_rounds 2
# A diode of its own within this of each macro input, and of each cell
# input that a macro output drives (centre to centre, Manhattan)
set macro_diode_reach_um 40.0

# Plain fill cells only. The kit's decap cells break M1.b beside some
# cells, so none are placed.
set filler_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
set rcx_rules         $kit_dir/IHP_rcx_patterns.rules

#--------------------------------------------------------------
# Finish
#--------------------------------------------------------------
set klayout_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set klayout_scripts   $klayout_dir/tech/scripts
set stream_tech       $kit_dir/sg13g2.lyt
set stream_map        $kit_dir/sg13g2.map
set stream_gds        [concat $kit_dir/gds/sg13g2_stdcell.gds $kit_dir/gds/sg13g2_io.gds \
                        $kit_dir/gds/bondpad_70x70.gds [lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]]

# The SRAM layouts hold empty placeholder cells of their bit-cell kit.
set stream_allow_empty {^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$}

# The kit's fill script fills every layer. Its Activ and GatPoly step
# takes about half an hour on this die, and without it Activ (33%) and
# GatPoly (13%) stay under their density minimums of 35% and 15%.
set fill_options      {}
