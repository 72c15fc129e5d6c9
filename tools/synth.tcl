set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# slow corner, standard cells first: the first file sets the units
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

# layer values instead of the wire load model, which doubles the area on this kit
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set_dont_use $::env(DONT_USE)

# registers stay as written, in their own polarity, so that the
# equivalence and reset checks can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay modules so that cells can be counted and placed by unit
set_keep_hierarchy -all -across

set rtl_options [list -top $design]
foreach parameter $::env(PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
# bits of unpacked arrays are named as the sign-off reader of the RTL names
# them (m[31], and memories by row and bit), so that its check pairs registers
read_rtl -arrays bits {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# clock gates that the RTL instantiates stay, also those held open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the inner stages guide the equivalence check and leave the netlist as it was
synthesize -effort medium -stages $results/1_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_cell_usage -flat > $reports/synth_cells_flat.txt
report_estimate -path_count 20 > $reports/synth_paths.txt
report_memories > $reports/synth_memories.txt

write_netlist $results/1_synth.v
