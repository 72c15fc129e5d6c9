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

# sram read flops at their pins. clock to A_DOUT leaves under 2 ns of the
# period, so each flop that A_DOUT drives is fixed beside its pin before
# global placement, in pin order: along the row next to a pin edge that
# faces up or down, or in the rows level with the pin, working outwards,
# where the edge faces a side
set read_flops 0
set read_reach 6
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set loads {}
  set edge ""
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [dict create \
      south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}] \
      west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$flop getMaster] getName]]} {
        lappend loads [list [expr {$edge in {south north} ? $pin_x : $pin_y}] $pin_x $pin_y $flop]
      }
    }
  }
  if {[llength $loads] == 0} {
    continue
  }

  # rows that can take the flops: beside an upper or lower edge, the rows
  # beyond it nearest first; beside a side edge, every row that starts or
  # ends at the halo there
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    switch $edge {
      north - south {
        if {[$box xMin] > [$macro_box xMax] || [$box xMax] < [$macro_box xMin]} {
          continue
        }
        if {$edge eq "north" && [$box yMin] >= [$macro_box yMax]} {
          lappend rows [list [expr {[$box yMin] - [$macro_box yMax]}] $row]
        } elseif {$edge eq "south" && [$box yMax] <= [$macro_box yMin]} {
          lappend rows [list [expr {[$macro_box yMin] - [$box yMax]}] $row]
        }
      }
      east {
        if {[$box xMin] >= [$macro_box xMax] && [$box xMin] - [$macro_box xMax] < 2 * $sram_halo * $dbu} {
          lappend rows [list [$box yMin] $row]
        }
      }
      west {
        if {[$box xMax] <= [$macro_box xMin] && [$macro_box xMin] - [$box xMax] < 2 * $sram_halo * $dbu} {
          lappend rows [list [$box yMin] $row]
        }
      }
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set fronts [lmap row $rows {
    expr {$edge eq "west" ? [[$row getBBox] xMax] : [[$row getBBox] xMin]}
  }]

  # a flop goes where it lands closest to its pin: along the nearest row
  # that has room at the pin, or in the free front of a row level with it
  foreach entry [lsort -integer -index 0 $loads] {
    lassign $entry order pin_x pin_y flop
    set width [[$flop getMaster] getWidth]
    set best ""
    foreach row $rows front $fronts index [lsearch -all $rows *] {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
      if {$edge in {east west} && abs($row_y - $pin_y) > $read_reach * ([$row_box yMax] - [$row_box yMin])} {
        continue
      }
      if {$edge eq "west"} {
        set x [expr {[$row_box xMin] + $site_width * int(floor(double($front - $width - [$row_box xMin]) / $site_width))}]
        if {$x < [$row_box xMin]} {
          continue
        }
      } else {
        set x [expr {$edge eq "east" ? $front : max($pin_x - $width / 2, $front)}]
        set x [expr {[$row_box xMin] + $site_width * int(ceil(double($x - [$row_box xMin]) / $site_width))}]
        if {$x + $width > [$row_box xMax]} {
          continue
        }
      }
      set miss [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $index $x]
      }
    }
    if {$best eq ""} {
      puts "error: no row left beside [$inst getName] for [$flop getName]"
      exit 1
    }
    lassign $best miss index x
    set row [lindex $rows $index]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lset fronts $index [expr {$edge eq "west" ? $x : $x + $width}]
    incr read_flops
  }
}
puts "sram read flops fixed at their pins: $read_flops"

# a synchronizer's second stage stands beside its first with nothing between
# them, as the scan stitching and the crossing check expect
set sync_pairs {}
foreach {first_pattern second_pattern} $sync_stages {
  set first [$block findInst [get_full_name [get_cells $first_pattern]]]
  set second [$block findInst [get_full_name [get_cells $second_pattern]]]
  set net [[$first findITerm Q] getNet]
  $net setDoNotTouch 1
  lappend sync_pairs [list $first $second $net]
}

# global placement, timing driven at the slow corner
global_placement -timing_driven -density $place_density
foreach pair $sync_pairs {
  lassign $pair first second net
  lassign [$first getLocation] x y
  $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
}

estimate_parasitics -placement
repair_design

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $reports/5_global_paths.txt
report_worst_slack -max -digits 3 > $reports/5_global_slack.txt
report_tns -digits 3 >> $reports/5_global_slack.txt

detailed_placement
optimize_mirroring
check_placement -verbose
foreach pair $sync_pairs {
  [lindex $pair 2] setDoNotTouch 0
}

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
