source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/9_eco.odb
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# plain fill cells only: decap cells break M1.b on this kit
filler_placement $fill_cells
global_connect
check_placement -verbose

# written before extraction, which drops the router's patches; a level
# that closes on sign-off's parasitics names this stage's layout otherwise
set name [expr {[info exists ::env(FINISH_NAME)] && $::env(FINISH_NAME) ne "" ? $::env(FINISH_NAME) : "final"}]
write_db $results/$name.odb
write_def $results/$name.def
write_verilog -remove_cells $fill_cells $results/$name.v

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $reports/10_final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/10_final_hold.txt
report_worst_slack -max -digits 3 > $reports/10_final_slack.txt
report_tns -digits 3 >> $reports/10_final_slack.txt
report_worst_slack -min -digits 3 >> $reports/10_final_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_drv.txt
check_antennas -report_file $reports/10_final_antenna.txt
