# ============================================================================
# forwarding.toml: sign-off configuration of the forwarding partition
# ============================================================================

include = "signoff/forwarding.limits.toml"
design = "designs/forwarding.json"

[files]
synth = "build/flow/forwarding/results/ihp-sg13g2/forwarding/base/1_synth.v"
odb   = "build/flow/forwarding/results/ihp-sg13g2/forwarding/base/6_final.odb"
gds   = "build/flow/forwarding/results/ihp-sg13g2/forwarding/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/forwarding_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/forwarding_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/forwarding_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
