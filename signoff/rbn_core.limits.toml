# Partition: everything on VDD_SW, the twelve SRAMs included.
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the partition's own estimate of 28,000 synthesized cells

[limits]
ir_drop_pct = 1.2                  # 2% at 1.25 times the workload's power is 1.6% at its power; this level's share

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_on", "mbist"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
modes = ["func_on", "scan_shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]
