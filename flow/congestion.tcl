source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS_DIR)/5_place.odb
set reports $::env(REPORTS_DIR)

# a trial global route of the placed level, to read its congestion early
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/5_congestion.rpt
