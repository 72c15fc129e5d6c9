# the last ECO of a level that closes on sign-off's own parasitics: the
# filled layout is timed on the SPEF files that sign-off extracted from it,
# slew and load limits, setup and hold are repaired there, and only the
# cells that change move
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/10_fill.odb
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach {corner file} [list slow $::env(SIGNOFF_SPEF_SLOW) fast $::env(SIGNOFF_SPEF_FAST)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "error: no sign-off parasitics $file"
    exit 1
  }
  read_spef -corner $corner $file
}

set report_file [open $reports/10_signoff_eco.txt w]
proc slack_line {label} {
  global report_file
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set text [sta::redirect_string_end]
  puts $report_file "$label:"
  puts $report_file [string trim $text]
}
# pins over their slew or load limit, as sign-off's electrical check reads them
proc limit_line {label} {
  global report_file
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  set pins [lsort -unique $pins]
  puts $report_file "$label, pins over limits: [llength $pins] $pins"
}
slack_line "on sign-off's parasitics before"
limit_line "on sign-off's parasitics before"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# the top's own registers are balanced against the partitions' again on
# these files, with the window that flat timing leaves
if {[info exists signoff_eco_leaf_skew]} {
  source $::env(FLOW_DIR)/clock_arrival.tcl
  set leaf_skew $signoff_eco_leaf_skew
  balance_leaves core_clk $report_file
}

# limits first, and again after hold repair, whose delay cells drive nets
# that the limits were never checked on (T26 failed sign-off's electrical
# check on one such pin, 2.923 ns of slew against 2.507)
repair_design -slew_margin $signoff_eco_limit_margin -cap_margin $signoff_eco_limit_margin
repair_timing -setup -setup_margin $signoff_eco_setup_margin
repair_timing -hold -hold_margin $signoff_eco_hold_margin

# hold repair leaves an end whose driver's net is kept from repairs, such as
# a reset source that the scan stitch also takes to the next flop's scan
# input; delay cells go in front of that end's own pin
if {[info exists signoff_eco_hold_cell]} {
  for {set step 1} {$step <= $signoff_eco_hold_steps} {incr step} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $signoff_eco_hold_margin \
                        -group_path_count 100 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    if {![llength $ends]} {
      break
    }
    foreach pin_name [lsort -unique $ends] {
      set net [[$block findITerm $pin_name] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      insert_buffer -load_pins [list $pin_name] -buffer_cell $signoff_eco_hold_cell \
        -buffer_name hold_end -net_name hold_end_net
      $net setDoNotTouch $kept
      puts $report_file "hold cell $step in front of $pin_name"
    }
  }
}

# the hold cells at the tester's inputs can take a port past its setup
# budget in shift, which the functional repairs never time
if {[info exists signoff_eco_shift_setup_margin]} {
  delete_clock [all_clocks]
  unset_case_analysis [get_ports scan_mode]
  set sdc_file $::env(SDC_FILE)
  set ::env(SDC_FILE) $::env(SHIFT_SDC)
  source $::env(FLOW_DIR)/read_constraints.tcl
  set ::env(SDC_FILE) $sdc_file
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $signoff_eco_shift_setup_margin
  slack_line "after the shift setup repair, changed nets estimated, in shift"
  delete_clock [all_clocks]
  unset_case_analysis [get_ports scan_mode]
  source $::env(FLOW_DIR)/read_constraints.tcl
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $signoff_eco_hold_margin
}
repair_design -slew_margin $signoff_eco_limit_margin -cap_margin $signoff_eco_limit_margin
slack_line "after the repairs, changed nets estimated"
limit_line "after the repairs, changed nets estimated"

# only new and resized cells may move, and every net at a changed cell is routed again
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $changed {
  puts $report_file "[$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report_file "cells changed: [llength $changed], nets routed again: [llength $nets]"
global_connect
global_route -end_incremental
if {[llength $nets] > 0} {
  set_routing_layers -signal $signal_layers
  detailed_route -output_drc $reports/10_signoff_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
close $report_file

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
