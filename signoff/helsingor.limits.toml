# helsingor: chip top level with pad ring (IHP SG13G2)

kind = "block"
kit = "ihp-sg13g2"
cells = 16000                      # twice the top level's own estimate of 8,000

[limits]
ir_drop_pct = 2.0                  # 3% per rail, shared: 2.0 top, 1.0 inside each partition

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5

[decks]
density = true                     # filled chip

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

# clocks, functional and memory test
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 7.518                  # 133 MHz
uncertainty_ns = [0.05, 0.226]     # hold 50 ps, setup 3%

[[timing.clock]]
name = ["rx_clk", "tx_clk", "tx_clk_out"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# ingress link bundle, against rx_clk at the pin
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_credit"]
modes = ["func", "mbist"]
input_ns = [1.0, 6.5]
against = "pin"

# egress link bundle, against the forwarded tx_clk_out
[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_credit"]
modes = ["func", "mbist"]
output_ns = [1.0, 6.5]
against = "pin"

# SPI, against spi_sclk at the pin
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 16.0]
against = "pin"

# 12 ns clock-to-out from the clk_core pin into 10 pF: 7.518 - 12 = -4.482 ns
[[timing.port]]
name = ["pps", "holdover", "irq"]
modes = ["func", "mbist"]
output_ns = [0.0, -4.482]
load_ff = 10000
against = "pin"

# sustained dedup rate: one message per 8 core cycles
[[goal]]
figure = "bench_dedup_cycles_per_msg"
max = 8.0

# all seven memories tested within 20,000 core cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# outline at RTL freeze: 53% utilization, core 1.5 times as tall as wide,
# die 2,154.7 x 2,862.1 um = 6,166,967 um2
[[goal]]
figure = "die_area_um2"
max = 6170000
