source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/6_stitch.odb
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(RC_FILE)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return $area
}

# port buffers, so that no port meets logic directly; scan_en is under case
# analysis, which the port buffering leaves out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_port
detailed_placement

# tree
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter]
if {[file exists $::env(HOOKS_DIR)/cts.tcl]} {
  source $::env(HOOKS_DIR)/cts.tcl
}
clock_tree_synthesis {*}$cts_options
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree puts the srams' clock pins on short branches, so each one that
# comes early gets buffers in front until it is within reach of the mean
proc rise_latency {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "error: no clock arrival at $pin"
    exit 1
  }
  expr {($early + $late) / 2.0}
}

set latency_file [open $reports/7_cts_sram_latency.txt w]
set mean [mean_clock_arrival core_clk slow]
puts $latency_file [format "registers mean %.3f" $mean]
foreach pin_name $sram_clock_pins {
  set before [rise_latency $pin_name slow]
  for {set step 0} {$step < $sram_clock_steps} {incr step} {
    if {$mean - [rise_latency $pin_name slow] <= $sram_clock_early} {
      break
    }
    set name [string map {/ _} [file dirname [file dirname $pin_name]]]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
  }
  puts $latency_file [format "%s %.3f -> %.3f, %d buffers" $pin_name $before [rise_latency $pin_name slow] $step]
}
close $latency_file
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/7_cts_skew.txt
report_worst_slack -max -digits 3 > $reports/7_cts_before_repair.txt
report_worst_slack -min -digits 3 >> $reports/7_cts_before_repair.txt

# setup
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# hold, with shift paths timed too and extra margin at the srams, whose
# hold times the fast view gives without the tree's variation
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins $sram_clock_pins]
estimate_parasitics -placement
set area_before_hold [cell_area $block]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area $block] - $area_before_hold}]
detailed_placement
check_placement -verbose
global_connect

# reports in the functional mode as constrained
source $::env(FLOW_DIR)/read_constraints.tcl
estimate_parasitics -placement
set delay_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_dlygate* [$master getName]]} {
    set delay_area [expr {$delay_area + [$master getWidth] * [$master getHeight]}]
  }
}
set total_area [cell_area $block]
set area_file [open $reports/7_cts_area.txt w]
puts $area_file [format "cell_area_um2 %.0f" [expr {$total_area / $dbu / $dbu}]]
puts $area_file [format "hold_repair_area_um2 %.0f" [expr {$hold_area / $dbu / $dbu}]]
puts $area_file [format "hold_repair_pct %.2f" [expr {100.0 * $hold_area / $total_area}]]
puts $area_file [format "delay_cell_area_um2 %.0f" [expr {$delay_area / $dbu / $dbu}]]
puts $area_file [format "delay_cell_pct %.2f" [expr {100.0 * $delay_area / $total_area}]]
close $area_file

report_clock_skew -digits 3 >> $reports/7_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $reports/7_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/7_cts_hold.txt
report_worst_slack -max -digits 3 > $reports/7_cts_slack.txt
report_tns -digits 3 >> $reports/7_cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/7_cts_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_drv.txt

write_db $::env(RESULTS_DIR)/7_cts.odb
write_def $::env(RESULTS_DIR)/7_cts.def
