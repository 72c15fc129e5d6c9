# clocks
create_clock -name core_clk -period 9.708 [get_ports core_clk]

set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock gates and scan flops take their functional inputs and the reset synchronizer is live
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# registered ports, half the period on each side, against the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set registered_inputs [get_ports {cfg_* slc_valid slc_data[*] slc_first slc_last slc_pic slc_x[*] slc_y[*] slc_qindex[*] slc_ylen[*] slc_len[*] slc_abort dc_in_valid dc_in_data[*] dc_out_ready pix_ready}]
set_input_delay {*}$core -max 4.854 $registered_inputs
set_input_delay {*}$core -min 0.0 $registered_inputs
set registered_outputs [get_ports {slc_ready dc_in_ready dc_out_valid dc_out_data[*] pix_valid pix_data[*]}]
set_output_delay {*}$core -max 4.854 $registered_outputs
set_output_delay {*}$core -min 0.0 $registered_outputs

# scan ports, with the shift mode's shares of the period
set_input_delay {*}$core -max 5.825 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.243 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.883 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# scan_en = 0 closes every path through the scan ports, so nothing functional starts or ends at them
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# reset
# core_rst_n is retimed by the partition's own reset synchronizer, so bound it to one core period like a raw reset
set_max_delay 9.7 -ignore_clock_latency -from [get_ports core_rst_n]
