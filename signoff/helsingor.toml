# ============================================================================
# helsingor.toml: sign-off configuration of the chip top level
# ============================================================================

include = ["signoff/helsingor.limits.toml", "signoff/helsingor.coverage.toml", "signoff/helsingor.crossings.toml"]
design = "designs/helsingor.json"
patience = 3                       # the whole chip's decks and flat extraction take longer

# the flow's own layout; variant = "eco" reads the one after the last repairs
[vars]
variant = "eco"

[files]
synth = "build/flow/helsingor/results/ihp-sg13g2/helsingor/base/1_2_yosys.v"
odb   = "build/flow/helsingor/results/ihp-sg13g2/helsingor/$variant/6_final.odb"
gds   = "build/flow/helsingor/results/ihp-sg13g2/helsingor/$variant/helsingor_chip.gds"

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

# ----------------------------------------------------------------------------
# Partitions, hardened at their own level
# ----------------------------------------------------------------------------

[[macro]]
name = "forwarding"
lef  = "build/flow/views/forwarding.lef"
gds  = "build/flow/forwarding/results/ihp-sg13g2/forwarding/eco/6_final.gds"
lib  = { slow = "build/flow/views/forwarding_slow.lib", typical = "build/flow/views/forwarding_typ.lib", fast = "build/flow/views/forwarding_fast.lib" }

[[macro]]
name = "timekeeping"
lef  = "build/flow/views/timekeeping.lef"
gds  = "build/flow/timekeeping/results/ihp-sg13g2/timekeeping/eco/6_final.gds"
lib  = { slow = "build/flow/views/timekeeping_slow.lib", typical = "build/flow/views/timekeeping_typ.lib", fast = "build/flow/views/timekeeping_fast.lib" }

# ----------------------------------------------------------------------------
# Board loads and scan budgets of the specification
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["tx_data*", "tx_valid", "tx_credit", "tx_clk_out"]
load_ff = 5000

[[timing.port]]
name    = ["spi_miso"]
load_ff = 10000

[[timing.port]]
name      = ["rx_data*", "rx_valid", "rx_credit", "spi_mosi", "spi_cs_n", "rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]

[[timing.port]]
name      = ["tx_data*", "tx_valid", "tx_credit", "spi_miso", "pps", "holdover", "irq"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["pps", "holdover", "irq"]
modes   = ["shift"]
load_ff = 10000

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# The kit's output pads state 0.7 to 2.6 pF in Liberty, below any board load, while their
# tables reach 10 to 30 pF; the board loads are held to the tables' range.
[[timing.macro_pin]]
name   = ["u_pad_tx_clk_out/pad", "u_pad_tx_data_0/pad", "u_pad_tx_data_1/pad", "u_pad_tx_data_2/pad", "u_pad_tx_data_3/pad", "u_pad_tx_data_4/pad", "u_pad_tx_data_5/pad", "u_pad_tx_data_6/pad", "u_pad_tx_data_7/pad", "u_pad_tx_data_8/pad", "u_pad_tx_data_9/pad", "u_pad_tx_data_10/pad", "u_pad_tx_data_11/pad", "u_pad_tx_data_12/pad", "u_pad_tx_data_13/pad", "u_pad_tx_data_14/pad", "u_pad_tx_data_15/pad", "u_pad_tx_valid/pad", "u_pad_tx_credit/pad", "u_pad_spi_miso/pad", "u_pad_pps/pad", "u_pad_holdover/pad", "u_pad_irq/pad"]
reason = "board load beyond the pad's Liberty limit, inside its tables"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the flow swaps in scan flops before the power grid and stitches the chains after global placement"
