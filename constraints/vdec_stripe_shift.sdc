# clocks
# the top's clock mux puts scan_clk on the core_clk port in shift
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_mode holds the reset synchronizer inactive, while scan_en stays free so that shift and capture are both timed
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# scan segments, against the clock pin as at the top's tester ports
# each segment ends in a lockup latch that opens on the falling edge, so scan_in changes
# after the falling edge and arrives by 75% of the period, and scan_out is due at 75%,
# which leaves the latch its insertion and the wire across the partition to the port;
# scan_en keeps 65%, so that its tree across the partition is built to a reachable target
set segment [list -clock scan_clk]
set_input_delay {*}$segment -max 30.0 [get_ports {scan_in[*]}]
set_input_delay {*}$segment -max 26.0 [get_ports scan_en]
set_input_delay {*}$segment -min 21.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$segment -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$segment -min 0.0 [get_ports {scan_out[*]}]

# registered ports, half the period on each side of the mean register arrival
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set registered_inputs [get_ports {cfg_* slc_valid slc_data[*] slc_first slc_last slc_pic slc_x[*] slc_y[*] slc_qindex[*] slc_ylen[*] slc_len[*] slc_abort dc_in_valid dc_in_data[*] dc_out_ready pix_ready}]
set_input_delay {*}$tester -max 20.0 $registered_inputs
set_input_delay {*}$tester -min 0.0 $registered_inputs
set registered_outputs [get_ports {slc_ready dc_in_ready dc_out_valid dc_out_data[*] pix_valid pix_data[*]}]
set_output_delay {*}$tester -max 20.0 $registered_outputs
set_output_delay {*}$tester -min 0.0 $registered_outputs

# reset
# core_rst_n stays asynchronous in shift and still reaches the reset synchronizer, so keep the same bound
set_max_delay 9.7 -ignore_clock_latency -from [get_ports core_rst_n]
