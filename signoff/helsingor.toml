# ============================================================================
# helsingor.toml: sign-off configuration of the chip top level
# ============================================================================

include = "signoff/helsingor.limits.toml"
design = "designs/helsingor.json"

[files]
synth = "build/flow/helsingor/results/ihp-sg13g2/helsingor/base/1_synth.v"
odb   = "build/flow/helsingor/results/ihp-sg13g2/helsingor/base/6_final.odb"
gds   = "build/flow/helsingor/results/ihp-sg13g2/helsingor/base/6_final.gds"

# ----------------------------------------------------------------------------
# Corners: the pad ring's views
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/helsingor_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/helsingor_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/helsingor_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
