source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS_DIR)/4_pdn.odb
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(RC_FILE)
set reports $::env(REPORTS_DIR)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# macros: placed, fixed, inside the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "error: macro $name is [$inst getPlacementStatus]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "error: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "error: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "error: macro $name overlaps [$other getName]"
      incr faults
    }
  }
  lappend macros $inst
}

# every endpoint constrained; ports that carry only an exception have no
# delay by design, so the port checks stay out
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -loops -no_clock -multiple_clock -generated_clocks
set setup_report [sta::redirect_string_end]
set report_file [open $reports/5_check_setup.txt w]
puts $report_file $setup_report
close $report_file
set setup_faults [lsearch -all -inline [split $setup_report "\n"] Warning*]
if {[llength $setup_faults] > 0} {
  puts [join $setup_faults "\n"]
  puts "error: see $reports/5_check_setup.txt"
  incr faults
}
if {$faults > 0} {
  exit 1
}

# global placement, timing driven at the slow corner
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $reports/5_global_paths.txt
report_worst_slack -max -digits 3 > $reports/5_global_slack.txt
report_tns -digits 3 >> $reports/5_global_slack.txt

detailed_placement

# repair once more, because legalization moved the buffers on nets between the
# strips from over the partition row to the strips' edges, and their drivers
# now see the whole crossing
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# buffers from repair need their supplies too
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "error: grid of $net_name: $message"
    incr faults
  }
}
if {$faults > 0} {
  exit 1
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 \
  > $reports/5_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/5_place_hold.txt
report_worst_slack -max -digits 3 > $reports/5_place_slack.txt
report_tns -digits 3 >> $reports/5_place_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.txt
# utilization over the rows, which leave out the macros and their halos
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set area_file [open $reports/5_place_area.txt w]
puts $area_file [format "cells %d" $cell_count]
puts $area_file [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts $area_file [format "row_area_um2 %.0f" [expr {$row_area / $dbu / $dbu}]]
puts $area_file [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
close $area_file

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v
