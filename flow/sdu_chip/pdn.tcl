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

# TopMetal2 lines wider than 5 um need 5 um of space over a parallel run
# of more than 50 um (TM2.bR). A pad strap that passes within that of a
# strap of its own net is joined to it by metal over the run; a pair of
# different nets that close is a fault.
proc pdn_join_tm2 {rule_space rule_width rule_run} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set space [expr {round($rule_space * $dbu)}]
  set width [expr {round($rule_width * $dbu)}]
  set run   [expr {round($rule_run * $dbu)}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend boxes [list $net $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set joined 0
  set faults 0
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] net_a swire_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] net_b swire_b bx0 by0 bx1 by1
      if {max($ax1 - $ax0, $ay1 - $ay0) <= $width && max($bx1 - $bx0, $by1 - $by0) <= $width} {
        continue
      }
      # Gap across y with a run along x, then across x with a run along y
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$gap_y > 0 && $gap_y < $space && $run_x > $run
          && (min($ay1 - $ay0, $ax1 - $ax0) > $width || min($by1 - $by0, $bx1 - $bx0) > $width)} {
        set fill [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } elseif {$gap_x > 0 && $gap_x < $space && $run_y > $run
          && (min($ay1 - $ay0, $ax1 - $ax0) > $width || min($by1 - $by0, $bx1 - $bx0) > $width)} {
        set fill [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        continue
      }
      if {$net_a ne $net_b} {
        puts "pdn: [$net_a getName] and [$net_b getName] closer than $rule_space um on TopMetal2 at\
          [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}]"
        incr faults
        continue
      }
      lassign $fill x0 y0 x1 y1
      odb::dbSBox_create $swire_a [[ord::get_db_tech] findLayer TopMetal2] $x0 $y0 $x1 $y1 STRIPE
      incr joined
    }
  }
  puts "pdn: $joined TopMetal2 gaps under $rule_space um joined, $faults between nets"
  return $faults
}
if {[pdn_join_tm2 $pdn_tm2_wide_space $pdn_tm2_wide_width $pdn_tm2_wide_run]} {
  error "TopMetal2 straps of different nets closer than $pdn_tm2_wide_space um"
}
