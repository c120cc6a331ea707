# Top level: always-on shell on VDD with the rbn_core partition inside.
kind = "block"
kit = "ihp-sg13g2"
cells = 5600                       # twice the shell's own estimate of 2,800 synthesized cells

[limits]
ir_drop_pct = 0.4                  # 2% at 1.25 times the workload's power is 1.6% at its power; this level's share

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks. Scan shift runs every clock at 20 MHz, so its entries come first.
[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_on", "func_off", "mbist"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["func_on", "func_off", "mbist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["tck"]
modes = ["func_on", "func_off", "scan_shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func_on", "func_off", "mbist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func_on", "func_off", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func_on", "func_off", "mbist"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["ijtag_*"]
modes = ["func_on", "func_off", "scan_shift", "mbist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, from the sustained workload run of the top-level bench.
[[goal]]
figure = "bench_out_samples_per_cycle"
min = 0.63                         # 9,216 readings of 1,536 samples per 0.25 s rotation at 90 MHz, one output sample per input sample

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 0.75

# Outline fixed at RTL freeze: 52% utilization of the top's core in a 4:1
# strip gives a die of 7,336.32 x 1,820.38 um.
[[goal]]
figure = "die_area_um2"
min = 13350000
max = 13360000
