# Band splitter and precompensator top: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 2.0

[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_128x64 = 4.0

[[timing.clock]]
name = "clk_a"
modes = ["wide", "narrow", "shift"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_b"
modes = ["wide", "narrow", "shift"]
period_ns = 1.0416
uncertainty_ns = [0.010, 0.031]

[[timing.clock]]
name = "scan_clk"
modes = ["wide", "narrow", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "lane_clk*"
modes = ["wide", "narrow", "shift"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "obs_clk"
modes = ["wide", "shift"]
period_ns = 1.6666
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "obs_clk"
modes = ["narrow"]
period_ns = 2.0833
uncertainty_ns = [0.010, 0.0625]

[[timing.clock]]
name = "*"
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["wide", "narrow"]
input_pct = [0, 45]

[[timing.port]]
name = ["obs_data*", "obs_valid"]
modes = ["wide", "narrow"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = ["lane_data*", "lane_valid*"]
modes = ["wide"]
output_pct = [0, 50]
against = "pin"

[[timing.port]]
name = ["lane_data*", "lane_valid*"]
modes = ["narrow"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_nlms_cycles"
max = 20

[[goal]]
figure = "bench_lane_samples_per_kcycle"
min = 1000

# Outline with every lane at 62% utilization and 8 um channels
[[goal]]
figure = "die_area_um2"
max = 104000
