# floorplan
set target_utilization 0.52
set aspect_ratio 2.0
set growth 1.15
set core_margin_x 10.08
set core_margin_y 11.34

# the width is an odd multiple of half the top strap pitch, so that the
# top's straps land on every partition's straps across a channel of that size
set width_step 37.8
set least_width 1020.0

set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_halo 8.0
set sram_channel 100.0
set mouth_depth 60.0

# south to north; MX turns the pins up, R0 leaves them down
set sram_stack {
  u_coef0 MX
  u_coef1 R0
  u_coef2 MX
  u_hist  R0
}

# the bands are packed tighter than the whole, because the stack leaves
# little height for them and the east column takes the rest
set band_utilization 0.65
set south_units {u_store/u_input/* u_store/g_parser*}
set north_units {u_lift_h/* u_pack/*}

set pin_groups {
  bottom {cfg_* slc_* scan_mode scan_en}
  top    {pix_*}
  left   {scan_in* dc_in_*}
  right  {scan_out* dc_out_*}
}
set centre_pins {core_clk core_rst_n}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

set signal_layers Metal1-Metal5
set sram_blocked_layers {Metal1 Metal2 Metal3 Metal4}

# power grid
set rail_width 0.44
set sram_strap_width 3.0
set sram_strap_pitch 20.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# placement
set place_density 0.6
