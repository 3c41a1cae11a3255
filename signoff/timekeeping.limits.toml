# timekeeping: link delay, stamping, grandmaster selection and servo partition

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the partition's estimate of 17,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% per rail

[routing]
top_layer = "Metal5"

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 7.518                  # 133 MHz
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]
