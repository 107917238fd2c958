#==============================================================
# sdu_chip.toml  Sign-off configuration of sdu_chip
#==============================================================
include = ["signoff/sdu_chip.limits.toml", "signoff/sdu_chip.common.toml"]
design  = "design.json"
# Time-outs appear to count from a check's start, queue included: at
# -j 8 the rtl check's two readings ended 21 to 57 min after the check
# started (runs signoff_release, signoff_release2), where alone they take
# about two minutes. The check fell back to the optimised reading when a
# reading ended after 29 min, and not when both ended by 24.5 min, so at
# patience 4 the time-out lies between those. 16 gives 98 min or more,
# 1.7 times the longest wait measured in a full run.
patience = 16

# A finished run can be judged from a copy of its results with -D results=FOLDER.
[vars]
results = "build/sdu_chip"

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
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
