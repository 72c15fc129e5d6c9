# clocks
create_clock -name core_clk -period 9.708 [get_ports core_clk]
create_clock -name rx_clk -period 16.0 [get_ports rx_clk]
create_clock -name vid_clk -period 13.468 [get_ports vid_clk]

set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.405 [get_clocks vid_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the clock muxes pass the functional clocks and every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# ingress on rx_clk, against the clock pin
set ingress [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay -clock rx_clk -max 10.4 $ingress
set_input_delay -clock rx_clk -min 0.8 $ingress
set_output_delay -clock rx_clk -max 10.4 [get_ports s_axis_tready]
set_output_delay -clock rx_clk -min 0.0 [get_ports s_axis_tready]

# video on vid_clk, against the clock pin
set video [get_ports {vid_data[*] vid_valid vid_frame vid_line vid_error}]
set_output_delay -clock vid_clk -max 6.1 $video
set_output_delay -clock vid_clk -min -1.0 $video

# scan ports, with the shift mode's budgets in ns; every chain begins on an rx_clk flop
# and ends on a core_clk flop
set_input_delay -clock rx_clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock rx_clk -min 1.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# scan_en = 0 closes every path through the scan ports, so nothing functional starts or ends at them
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
# a partition's scan_out links its chains to the top's next segment and ends at scan inputs, closed alike;
# its scan_in has no timing arc in the partition's functional view, so nothing ends there
set_false_path -through [get_pins {u_stripe*/scan_out[*]}]

# resets
# the raw resets are asynchronous and released through a reset_sync in each domain, so bound them to one core period
set_max_delay 9.7 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n vid_rst_n}]

# rx_clk and core_clk crossings
# the ingress fifo words follow its Gray write pointer and link state, which cross through sync_bit, so bound the skew among bits to one core period and drop hold
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# its read pointer and link state return to rx_clk through sync_bit, bounded and without hold as above
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# core_clk and vid_clk crossings
# the video fifo write pointer, its link state, its words and the vid_error toggle reach vid_clk through sync_bit or behind it, so bound them and drop hold
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vid_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vid_clk]
# its read pointer and link state return to core_clk through sync_bit, bounded and without hold as above
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks core_clk]

# rx_clk to vid_clk
# only the scan chains join the two trees, from their rx_clk segment to their vid_clk segment, and they move data only in shift, so bound them like the fifo crossings and drop hold
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks vid_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks vid_clk]
