# clocks
create_clock -name core_clk -period 9.708 [get_ports clk]

set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set_case_analysis 0 [get_ports test_enable]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM read data leaves the macro up to 7.7 ns after the edge and goes straight into flops
set_input_delay -clock core_clk -max 7.7 [get_ports {sram_rdata[*]}]
set_input_delay -clock core_clk -min 1.0 [get_ports {sram_rdata[*]}]

# SRAM inputs are registered here and need about 1 ns of setup at the macro
set_output_delay -clock core_clk -max 2.0 [get_ports {sram_enable[*] sram_write[*] sram_addr[*] sram_wdata[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {sram_enable[*] sram_write[*] sram_addr[*] sram_wdata[*]}]

# the rest meets registers of the partition and its back end, 30% of the period each way
set inputs [get_ports {abort cfg_* slc_* synth_pic_done band_req_valid band_req_comp[*] band_req_level[*] band_req_row[*] band_ready}]
set_input_delay -clock core_clk -max 2.9 $inputs
set_input_delay -clock core_clk -min 0.0 $inputs
set outputs [get_ports {slc_ready synth_* band_req_ready band_valid band_data[*] band_last}]
set_output_delay -clock core_clk -max 2.9 $outputs
set_output_delay -clock core_clk -min 0.0 $outputs

# reset
# rst_n is already synchronized in the partition, so bound it like a register path
set_max_delay 9.7 -from [get_ports rst_n]
