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
