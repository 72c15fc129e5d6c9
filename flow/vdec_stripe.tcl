# floorplan
set target_utilization 0.52
set aspect_ratio 2.0
# scan twins, repair, the tree and hold buffers, as measured from
# synthesis to the tree
set growth 1.28
set core_margin_x 10.08
set core_margin_y 11.34

# the width is a whole number of TopMetal1 strap pitches, so that with a
# channel of one pitch the top's straps land on every partition's straps
set width_step 37.8
set least_width 1020.0

set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_halo 8.0

# store srams come first, so they meet the parsers and the band reader,
# and the history srams follow beside the pass engine. the sram beyond the
# columns stands between the store's tiers and the history's
set sram_groups {u_coef* u_hist*}
set column_tiers 4
set middle_tiers {2}

# each centre sram leaves at least this corridor to the columns on both
# sides, which carries the vertical wires past it
set least_corridor 40.0

# rows under the columns, which also take the side pins
set least_strip 30.0
set side_pin_margin 3.0

# the bands are fences across the centre, packed tighter than the whole;
# every lane_rows rows one row is left out of the fence, so that tree and
# repair buffers land beside their sinks and not in a line at the fence edge.
# at 0.65 the trimmed RTL crowded the south band's lower edge, where the ECO
# stage's reroute left 52 violations; 0.55 rerouted clean
set band_utilization 0.55
set south_units {u_store/u_input/* u_store/g_parser*}
set north_units {u_lift_h/* u_pack/*}
set lane_rows 16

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
# the cut layers' limit is per um2 of cut area (0.4 mA/um2 on Via1 to Via4),
# so each rail is tapped every 37.8 um on each net by a 10-cut stack
# (0.144 mA), where R7's 5-cut stacks every 75.6 um carried up to 0.284 mA
set top_strap_width 4.0
set top_strap_pitch 37.8
set top_strap_offset 9.45

# placement
# the reset synchronizer's first and second stage
set sync_stages {u_reset_sync/meta* u_reset_sync/held*}
set place_density 0.6
