kind = "block"
kit = "asap7"

# twice the top's own estimate, lanes excluded
cells = 14000

[limits]
# top share of 2.4% at workload power (3% at 1.25x)
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "func_l1off"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "func_l1off"]
period_ns = 2.962
uncertainty_ns = [0.010, 0.090]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "adc_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.090]

# sample input stream, north edge
[[timing.port]]
name = "s_axis_*"
modes = ["func", "func_l1off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# soft symbol output stream, south edge
[[timing.port]]
name = "m_axis_*"
modes = ["func", "func_l1off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ADC pass-through, west in and east out
[[timing.port]]
name = "adc_in_*"
modes = ["func", "func_l1off"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "adc_out_*"
modes = ["func", "func_l1off"]
output_ns = [0.0, 1.2]

# lane capacity, one symbol every 16 cycles
[[goal]]
figure = "bench_lane_msymps"
min = 62.5

# outline at RTL freeze, 289.44 x 144.72 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41900
