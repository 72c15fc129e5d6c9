# Sevillana-VDEC partition (one of four identical stripes): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                   # twice the partition's estimate of 18,000 cells

[limits]
ir_drop_pct = 1.5               # half of the 3% static drop; the top takes the other half

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.708               # 103 MHz
uncertainty_ns = [0.05, 0.292]  # 3% of the period for setup

[[timing.clock]]
name = "scan_clk"               # scan_clk reaches the partition on its core_clk port
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
