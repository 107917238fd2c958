#==============================================================
# sdu_chip_eco.toml  Sign-off configuration of release 1.1
#==============================================================
include = ["signoff/sdu_chip.limits.toml", "signoff/sdu_chip.common.toml"]
name    = "sdu_chip_eco"
design  = "build/sdu_chip_eco/design.json"
# Same reasoning as the 1.0 configuration
patience = 16

[vars]
results = "build/sdu_chip_eco"

# files.synth is the resynthesized patched RTL, which equiv compares
[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

#--------------------------------------------------------------
# Memories
#--------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The histogram banks' model loads the saturate run's preloaded bins
model = ["$results/src/tb/sdu_hist_sram_model.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

#--------------------------------------------------------------
# Frozen layout
#--------------------------------------------------------------
# The ECO starts from the routed 1.0 chip. Logic is not kept, since the
# change is functional. The changed nets, and the neighbours that the
# router moves for them, are routed again (doc/plan.rst, section 12.3).
# The buffers named one by one are repair buffers on the old cones' nets
# that the patterns miss; they are those of the 1.0 database that the
# flow builds now, and the patch stage lists every cell it removes in
# eco_removed.txt.
[frozen]
start  = "build/sdu_chip/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_core/u_hbank*/_*_", "u_core/u_hbank*/hold*", "u_core/u_hbank*/fanout*",
          "u_core/u_hbank*/eco_detour_*", "u_core/u_hist*/hold*", "u_core/u_hist*/wire*",
          "u_core/u_hist*/load_slew*",
          "u_core/u_hbank0/rebuffer15259", "u_core/u_hbank0/rebuffer15260",
          "u_core/wire6983", "u_core/wire7000", "u_core/wire7016", "u_core/wire7018",
          "u_core/wire7062", "u_core/wire7114", "u_core/wire7162", "u_core/wire7164",
          "u_core/hold14477", "u_core/hold15077",
          "hold15454", "hold15685", "load_slew15261", "wire14853", "wire14854", "wire14855",
          "wire14856"]
reason = "the cells of the old cones of the changed registers and SRAM write data are removed, with their repair and hold buffers"

# Bounds from the cone counts before the ECO ran (doc/plan.rst, 12.3)
[[goal]]
figure = "cells_added"
max    = 2318

[[goal]]
figure = "cells_removed"
max    = 1762

[[goal]]
figure = "nets_rerouted"
max    = 2970

[[goal]]
figure = "cells_moved"
max    = 0
