kind = "block"
kit = "asap7"
cells = 46000

# power, its shares and the static drop are judged at the slow corner, as every target
[power]
corner = "SS"

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# the outline that 54% starting utilization gives the engine at the frozen RTL (174.53 x 112.86 um)
[[goal]]
figure = "die_area_um2"
max = 19750
