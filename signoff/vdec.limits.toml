# Sevillana-VDEC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                   # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 1.5               # half of the 3% static drop; the partitions take the other half

[routing]
top_layer = "TopMetal1"         # TopMetal2 is the chip's
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.7              # crossings and asynchronous inputs, within one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.708               # 103 MHz
uncertainty_ns = [0.05, 0.292]  # 3% of the period for setup

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 16.0                # 62.5 MHz
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 13.468              # 74.25 MHz, the faster of the two rates
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                # 25 MHz, shift only
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_*"               # receiver at the pad ring: valid 10.4 ns after the edge, 0.8 ns at the earliest
modes = ["func"]
input_ns = [0.8, 10.4]
output_ns = [0.0, 10.4]
against = "pin"

[[timing.port]]
name = "vid_*"                  # SDI formatter: 6.1 ns output delay, 1.0 ns hold
modes = ["func"]
output_ns = [-1.0, 6.1]
against = "pin"

[[timing.port]]
name = "scan_*"                 # the tester is timed from scan_clk at the pins
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 25

[[goal]]
figure = "bench_line_cycles"    # core cycles per 1920-pixel output line; 103 MHz / (60 x 1125)
max = 1525
