source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/8_grt.odb
read_guides $::env(RESULTS_DIR)/8_grt.guide
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $signal_layers
detailed_route -output_drc $reports/9_route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_iterations -verbose 1

# timing on the routed wires, with the shift paths and sram margin as before;
# extraction comes first, since the timer warns on routed nets without it
source $::env(RC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins $sram_clock_pins]
if {[file exists $::env(HOOKS_DIR)/route.tcl]} {
  source $::env(HOOKS_DIR)/route.tcl
}

write_db $::env(RESULTS_DIR)/9_route.odb
write_def $::env(RESULTS_DIR)/9_route.def
