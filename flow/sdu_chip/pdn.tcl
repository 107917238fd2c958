#==============================================================
# pdn.tcl  Core power grid and SRAM grids
#==============================================================

# Strap sizing, for 1.25 x 91.1 mW (workload power of run signoff_full3)
# at 1.2 V: 95 mA a rail, 19 mA a pad. At 70% of the LEF DC limits
# (TopMetal1 10.5 mA/um, TopMetal2 11.2 mA/um, Metal5 1.4 mA/um, TopVia2
# 7 mA and Via1 to Via4 0.28 mA a cut):
#   ring, one pad's current        19 mA     needs 2.6 um, 10 um drawn
#   TopMetal1 strap, 75.6 um share  3.7 mA   needs 0.5 um, 4 um drawn
#   Metal1 rail between straps      0.005 mA against 0.31 mA for 0.44 um
#   Metal5 over one SRAM, with 30%
#   of the power in the SRAMs       2.9 mA   needs 3.0 um, 6 straps of 4 um a net
# Widths beyond that are set by the 2% drop, and TopMetal1 stays narrow
# because its via stacks block Metal2 to Metal5.

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring on the pads' core-side supply pins, straps over the core
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width -spacings $pdn_ring_spacing \
  -core_offsets $pdn_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch \
  -offset [expr {$pdn_tm1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_tm2_width -pitch $pdn_tm2_pitch \
  -offset [expr {$pdn_tm2_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Upright SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram_upright -macro -cells $sram_masters -orient {R0 MX MY R180} \
  -halo $macro_halo_um -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer Metal5 -width $pdn_m5_width -pitch $pdn_m5_pitch \
  -offset [expr {$pdn_m5_pitch / 4}]
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned SRAMs: their supply pins run east-west, so TopMetal1 straps cross
# them with via stacks and Metal5 stays free for signals.
define_pdn_grid -name sram_turned -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -halo $macro_halo_um -voltage_domains CORE
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width $pdn_turned_width -pitch $pdn_turned_pitch \
  -offset [expr {$pdn_turned_pitch / 4}]
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen
