# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_mode puts scan_clk on all three trees and holds the synchronized resets off, while scan_en stays free
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# tester ports, against the scan_clk pin where the tester sits
set tester [list -clock scan_clk]

# the tester changes every input on the falling edge, because the tree's insertion would let a change
# after the rising edge at the pin reach the first flops ahead of their own clock edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tester -clock_fall -max 16.0 $scan_inputs
set_input_delay {*}$tester -clock_fall -min 1.0 $scan_inputs
set_output_delay {*}$tester -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# scan_en changes only between the shift and capture phases, and the tester leaves one idle
# scan_clk period after each change, so its paths get two periods and keep hold at the same edge
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]

# functional ports, which the tester also drives and samples on scan_clk, against the mean register arrival
source /opt/signoff/sdc.tcl
set register_mean [at_mean_arrival scan_clk]
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$register_mean -clock_fall -max 16.0 $functional_inputs
set_input_delay {*}$register_mean -clock_fall -min 1.0 $functional_inputs
set functional_outputs [get_ports {s_axis_tready vid_data[*] vid_valid vid_frame vid_line vid_error}]
set_output_delay {*}$register_mean -max 16.0 $functional_outputs
set_output_delay {*}$register_mean -min 0.0 $functional_outputs

# resets
# the raw resets stay asynchronous in shift, so keep the same bound
set_max_delay 9.7 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n vid_rst_n}]
