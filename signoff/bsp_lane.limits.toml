# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["wide"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["narrow"]
period_ns = 1.0416
uncertainty_ns = [0.010, 0.031]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "lane_clk"
modes = ["wide", "narrow", "shift"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

# Outline at 62% utilization, about 2:1, with a 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 8450
