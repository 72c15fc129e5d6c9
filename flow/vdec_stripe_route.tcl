# scan chains
set scan_chains 8
set scan_flop_pattern sg13g2_sdfrbp*
set scan_column_width 25.0
set scan_clock_port core_clk
set scan_port_buffer sg13g2_buf_2
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set sync_first_stages {u_reset_sync/meta*}

# port buffers
set port_buffer sg13g2_buf_2

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_size 8
set clock_leaf_diameter 60
set sram_clock_pins {u_coef*/u_macro/A_CLK u_hist*/u_macro/A_CLK}
set sram_clock_buffer sg13g2_buf_2
set sram_clock_early 0.05
set sram_clock_steps 4

# repair after the tree
# the reset tree from the synchronizer is built once at the tree stage and
# kept: later repairs strung it into a chain of 60 buffers, 9 ns long, that
# missed recovery by 0.295 ns at sign-off (R11). the synchronizer's output
# reaches the registers through the scan_mode bypass, a NOR gate and inverter
set rebuilt_sources {u_reset_sync/held*}
set reset_bypass_port scan_mode
set rebuilt_kept 1
# extraction reads the sram data wires up to 1.7 times the estimate, so
# slew and load are repaired with margins and again after routing
set slew_margin 20
set cap_margin 30
set setup_margin 0.1
set hold_margin 0.05
set sram_hold_uncertainty 0.15

# global route
set sram_metal1_clearance 0.1
set route_adjustments {Metal2 0.1 Metal3 0.05 Metal4-Metal5 0.0}
set route_congestion_iterations 150
set route_setup_margin 0.3
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30

# detailed route
set route_bottom_layer Metal1
set route_top_layer Metal5
set route_iterations 64

# repair after detailed routing
set routed_setup_margin 0.2

# limits after routing, with a margin for sign-off's extraction
set eco_margin 10

# a second round takes the pins that the first round's buffers left over;
# a block input still over its limit then gets a buffer in front of its pin
set eco_rounds 2
set eco_pin_buffer sg13g2_buf_8
set eco_pin_clearance 10.0

# the last ECO times the filled layout on sign-off's own parasitics, where
# R13 read u_store/g_parser[2].u_parser/end_slot[2] into u_store/sram_wdata[305]
# at -0.098 ns in flat timing and +0.033 ns at sign-off, against +0.420 ns
# of worst slack on the flow's extraction; flat timing reads the partition's
# paths on sign-off's files up to 0.13 ns slower than sign-off does
set signoff_eco_setup_margin 0.2
set signoff_eco_hold_margin 0.05
set signoff_eco_limit_margin 10

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
