kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_vin"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_vout"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_spi"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "vin_*"
modes = ["func", "bist"]
input_ns = [1.0, 6.5]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "vout_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
load_ff = 10000

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_8"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_8"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"
load_ff = 10000

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

# Outline at RTL freeze: a square die sized by a core at 52% utilization of
# the frozen netlist (3,046 um a side), with 20 um a side for later ECO cells.
[[goal]]
figure = "die_area_um2"
max = 9.40e6
