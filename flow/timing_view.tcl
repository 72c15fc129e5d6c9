source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(RC_FILE)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner \
  $::env(RESULTS_DIR)/abstract/$::env(DESIGN)_$corner.lib
