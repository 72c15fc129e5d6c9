set parsers [lindex $argv 0]
set out [lindex $argv 1]
set sdc [expr {[llength $argv] > 2 ? [lindex $argv 2] : "constraints/coef_store.sdc"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file dirname [file dirname [file normalize [info script]]]]

set_thread_count 4

# slow corner

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

set files {}
foreach name {clock_gate dequant coef_parser slice_input coef_store} {
  lappend files $root/rtl/$name.sv
}
read_rtl -top coef_store -parameter PARSERS=$parsers {*}$files
read_sdc -read_dir /opt/signoff $root/$sdc

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -effort medium

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt

# the code boundary closes through the window shifter, the even-bit search and the offset adder
report_checks -from [get_cells {g_parser[0].u_parser/offset*}] -path_count 4 > $out/parser_loop.txt
report_checks -path_count 10 -format end > $out/worst_endpoints.txt

write_netlist $out/coef_store.v
