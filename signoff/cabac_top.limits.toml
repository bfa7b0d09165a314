kind = "block"
kit = "asap7"
cells = 34000

# power, its shares and the static drop are judged at the slow corner, as every target
[power]
corner = "SS"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

# scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# bitstream from the DMA across the die
[[timing.port]]
name = "bs_in_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# syntax elements to the adjacent pipes
[[timing.port]]
name = "se_out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# control
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]
load_ff = 5

[[goal]]
figure = "bench_mixed_bins_per_engine_cycle"
min = 0.75

# the 2:1 outline that six engines at 54% starting utilization give at the frozen RTL
# (558.14 x 279.18 um)
[[goal]]
figure = "die_area_um2"
max = 156000
