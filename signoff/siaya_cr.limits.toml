kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the estimate of 31,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]          # adjacent timing recovery
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.8]         # demapper across the channel
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 9.2]          # distant fabric
output_ns = [0.0, 9.2]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]         # tester
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# OUTLINE
# Fixed at RTL freeze: 52% utilization at 1.5:1 gives a core of 1764.00 x 1175.58 um, a die of 1784.16 x 1198.26 um
[[goal]]
figure = "die_area_um2"
max = 2137900

# THROUGHPUT
[[goal]]
figure = "bench_symbol_rate_msps"
min = 480

[[goal]]
figure = "bench_spectrum_cycles"
max = 3000
