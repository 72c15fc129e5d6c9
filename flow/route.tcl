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

write_db $::env(RESULTS_DIR)/9_route.odb
write_def $::env(RESULTS_DIR)/9_route.def
