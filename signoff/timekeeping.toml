# ============================================================================
# timekeeping.toml: sign-off configuration of the timekeeping partition
# ============================================================================

include = ["signoff/timekeeping.limits.toml", "signoff/timekeeping.coverage.toml"]
design = "designs/timekeeping.json"

# the flow's own layout; variant = "eco" reads the one after the last repairs
[vars]
variant = "eco"

[files]
synth = "build/flow/timekeeping/results/ihp-sg13g2/timekeeping/base/1_2_yosys.v"
odb   = "build/flow/timekeeping/results/ihp-sg13g2/timekeeping/$variant/6_final.odb"
gds   = "build/flow/timekeeping/results/ihp-sg13g2/timekeeping/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Corners: the pad models, because the bench runs the whole chip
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

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops before the power grid and stitches the chains after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's test interface carries test_mode, which only the top's clock muxes read"
