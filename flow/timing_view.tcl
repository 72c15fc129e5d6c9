source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(RC_FILE)

# a routed block is timed on its own tree and extracted wires, which the
# top then sees as the insertion delay of the clock pin
if {$::env(ABSTRACT_SOURCE) eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$corner \
  $::env(RESULTS_DIR)/abstract/$::env(DESIGN)_$corner.lib
