# floorplan
set aspect_ratio 2.0
set core_margin_x 10.08
set core_margin_y 11.34
set least_width 5400.0

set partition_master vdec_stripe
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set partition_channel 37.8
set partition_halo 6.0
set channel_ports dc_in_*
set channel_buffer sg13g2_buf_4

set south_strip 150.0
set north_strip 500.0

set fifo_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set fifos {u_ofifo0 u_ofifo1 u_ofifo2 u_ofifo3}
set fifo_halo 8.0

set video_units {u_composer/* u_video_out/* u_clock_reset/u_vid_*}
set front_units {u_ingress/* u_header_parser/* u_config_regs/* u_slice_dealer/* u_clock_reset/u_core_*
  u_clock_reset/u_rx_*}
set south_lane_rows 8

set south_centre_pins {s_axis_* scan_* core_clk core_rst_n rx_clk rx_rst_n}
set north_centre_pins {vid_*}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

set signal_layers Metal1-TopMetal1

# power grid
set rail_width 0.44
set sram_strap_width 3.0
set sram_strap_pitch 20.0
# the straps over the partitions land exactly on the partition's own, so
# width and pitch are the partition's
set top_strap_width 4.0
set top_strap_pitch 37.8
# a 2.2 um strap every 75.6 um over a partition dropped 18 mV from the strips
# to the partition's centre at its 58 mW; 5 um every 37.8 um carries as much
# as the 10 um straps that cured it
set partition_strap_width 5.0

# placement
set place_density 0.6
