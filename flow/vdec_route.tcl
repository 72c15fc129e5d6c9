# scan chains
set scan_chains 8
set scan_flop_pattern sg13g2_sdfrbp*
set scan_column_width 50.0
set scan_port_buffer sg13g2_buf_2
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set sync_first_stages {*/meta*}
set scan_partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}

# each chain runs through the rx_clk, vid_clk and core_clk segments in this
# order and ends on a core_clk flop, with a lockup latch after each segment
set scan_domains {rx_clk vid_clk core_clk}
set scan_last_domain core_clk
set scan_domain_roots {
  rx_clk   u_clock_reset/u_rx_mux/u_cell/X
  vid_clk  u_clock_reset/u_vid_mux/u_cell/X
  core_clk u_clock_reset/u_core_mux/u_cell/X
}

# the video fence ends with placement, so that the tree, repair and hold
# buffers of its registers can stand beside them; the front fence stays and
# keeps them in the free rows above the south strip, which route
set released_fences {video}

# port buffers
set port_buffer sg13g2_buf_2

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_size 8
set clock_leaf_diameter 60
set sram_clock_pins {u_ofifo0/u_macro/A_CLK u_ofifo1/u_macro/A_CLK u_ofifo2/u_macro/A_CLK u_ofifo3/u_macro/A_CLK
  u_ofifo0/u_macro/B_CLK u_ofifo1/u_macro/B_CLK u_ofifo2/u_macro/B_CLK u_ofifo3/u_macro/B_CLK}
set sram_clock_buffer sg13g2_buf_2
set sram_clock_early 0.05
set sram_clock_steps 4

# clock gates stand in the middle of their registers when the tree is built
set centred_clock_gates {sg13g2_*lgcp_1}
# a gate retapped after the tree takes its clock from a net that arrives
# this much before its aim, for the line of buffers from that net's driver
set gate_line_allowance 0.25

# the partitions' clock pins get a branch of their own from the root of
# core_clk, buffered at most every block_branch_step um, and delay cells at
# each pin until the partitions' registers meet the top's on the mean
set block_clock_pins {u_stripe*/core_clk}
set block_clock core_clk
set block_branch_buffer sg13g2_buf_16
set block_branch_step 600.0
set block_branch_delay_cell sg13g2_dlygate4sd1_1
set block_branch_window 0.12
set block_branch_steps 20

# in shift, scan_clk reaches each tree through delay cells on its mux
# input until all three trees arrive together
set shift_branches {u_clock_reset/u_core_mux/u_cell/A1 core_clk u_clock_reset/u_rx_mux/u_cell/A1 rx_clk
  u_clock_reset/u_vid_mux/u_cell/A1 vid_clk}
set shift_clock_port scan_clk
set shift_delay_cell sg13g2_dlygate4sd1_1
set shift_window 0.15
# the delay cell's own delay at the slow corner, in a chain of its kind
set shift_delay_step 0.236
set shift_steps 40
# the tester's functional inputs are timed from the mean register arrival,
# and their hold cells for func take most of what the falling edge leaves in
# shift: the rx tree is aimed this much after the latest tree in shift, where
# T23 had it 0.27 ns before the mean and missed setup by 0.274 ns
set shift_offsets {rx_clk 0.35}
# margins for the routing that follows, since later repairs time setup in
# func only; hold in shift is repaired again after routing
set shift_setup_margin 1.0
set shift_hold_margin 0.05

# repair after the tree
set rebuilt_sources {u_clock_reset/u_core_reset/held* u_clock_reset/u_rx_reset/held* u_clock_reset/u_vid_reset/held*
  scan_en_port*}
set reset_bypass_port scan_mode
set rebuilt_ports {core_rst_n rx_rst_n vid_rst_n}
# the rebuilt nets are kept from later repairs once rebuilt
set rebuilt_kept 1
set slew_margin 20
set cap_margin 30
set setup_margin 0.1
set hold_margin 0.05
set sram_hold_uncertainty 0.15

# global route
set route_adjustments {Metal2 0.1 Metal3 0.05 Metal4-TopMetal1 0.0}
set route_congestion_iterations 150
set route_setup_margin 0.3
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set sram_metal1_clearance 0.1
set block_antenna_masters {vdec_stripe}

# detailed route
set route_bottom_layer Metal1
set route_top_layer TopMetal1
set route_iterations 64

# repair after detailed routing
# the top's long wires read about 1 ns slower at sign-off, whose slow corner
# takes 1.12 times the extracted capacitance
set routed_setup_margin 1.0

# limits after routing, with a margin for sign-off's extraction, which read
# two of the top's nets at 314 fF where the flow's own stayed under 255 fF
set eco_margin 25
# sign-off's fast corner reads the top's hold up to 0.07 ns worse in func
set eco_hold_margin 0.1
# shift setup after the shift hold cells, at the ports' tester budgets
set eco_shift_setup_margin 0.05
# a second round catches the nets that the hold cells of the first lengthened
set eco_rounds 2

# the last ECO times the filled layout on sign-off's own parasitics, where
# the release run of 51de99d read the top 0.94 ns slower than the flow's
# extraction on the long enable nets of u_config_regs (setup -0.492 ns
# against +0.448 ns) and the ingress inputs' hold 0.15 ns tighter
set signoff_eco_setup_margin 0.1
set signoff_eco_hold_margin 0.05
# the nets that the ECO changes are estimated, not extracted
set signoff_eco_limit_margin 15
# ends that hold repair cannot reach (u_config_regs/width[3]/SCD from the
# core reset's source missed fast hold by 0.406 ns on the first top built on
# the partition's own ECO) take up to four delay cells at their pin
set signoff_eco_hold_cell sg13g2_dlygate4sd3_1
set signoff_eco_hold_steps 4
# on sign-off's files the partitions' registers come 0.287 ns later in flat
# timing than the window that their views give (4.597 against 4.310 ns on
# the first top built on the partition's own ECO, whose flat core_clk skew
# was 0.716 ns), so the top's registers are kept within 0.35 ns of it
set signoff_eco_leaf_skew 0.35
# in shift, flat timing takes the tester's reference from the mean of every
# register, the partitions' included, about 0.5 ns later than this session,
# which counts the partitions by their views (s_axis_tdata[12] read +0.430 ns
# here and -0.076 ns in flat timing after the func hold cells)
set signoff_eco_shift_setup_margin 0.6

# after routing, nets of the top's own registers and srams that arrive more
# than the skew before the partitions' latest registers get buffers in front
# of them, short of the skew past their earliest; 0.5 ns leaves 0.2 ns of
# the block's 0.7 ns for sign-off's extraction. buf_8 keeps the clock slew
# of a full leaf under the typical corner's limit, where buf_2 broke it
set leaf_skew 0.5
set leaf_blocks {vdec_stripe}
set leaf_steps 16
set leaf_delay_cell sg13g2_buf_8

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
