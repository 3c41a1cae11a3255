# ============================================================================
# timekeeping.toml: sign-off configuration of the timekeeping partition
# ============================================================================

include = "signoff/timekeeping.limits.toml"
design = "designs/timekeeping.json"

[files]
synth = "build/flow/timekeeping/results/ihp-sg13g2/timekeeping/base/1_2_yosys.v"
odb   = "build/flow/timekeeping/results/ihp-sg13g2/timekeeping/base/6_final.odb"
gds   = "build/flow/timekeeping/results/ihp-sg13g2/timekeeping/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/timekeeping_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/timekeeping_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/timekeeping_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bench runs the whole chip, so the other levels' memories need their models too.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets: every partition port is registered, half the period each side
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.759]
output_ns = [0.0, 3.759]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
