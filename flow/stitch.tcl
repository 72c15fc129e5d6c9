source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
read_db $::env(RESULTS_DIR)/5_place.odb
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(RC_FILE)
set reports $::env(REPORTS_DIR)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {block name} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops and where they stand
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  puts "error: no scan flops"
  exit 1
}

# slabs of equal flop count from south to north, one a chain
set by_height [lsort -integer -index 2 $flops]
set slabs {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {$k * $flop_count / $scan_chains}]
  set last [expr {($k + 1) * $flop_count / $scan_chains - 1}]
  lappend slabs [lrange $by_height $first $last]
}

# each slab is walked west to east in columns, up one column and down the next
set column_width [expr {round($scan_column_width * $dbu)}]
set orders {}
foreach slab $slabs {
  set y_low [tcl::mathfunc::min {*}[lmap flop $slab {lindex $flop 2}]]
  set y_high [tcl::mathfunc::max {*}[lmap flop $slab {lindex $flop 2}]]
  set keyed {}
  foreach flop $slab {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? $y_high - $y : $y - $y_low}]
    lappend keyed [list [expr {$column * 100000000 + $along}] $inst]
  }
  lappend orders [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# a synchronizer's first stage is followed by its second, so that it
# drives nothing else and never ends a chain
set first_stages {}
foreach inst [$block getInsts] {
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
if {[llength $first_stages] == 0} {
  puts "error: no synchronizer first stage matches $sync_first_stages"
  exit 1
}
foreach first $first_stages {
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match $scan_flop_pattern [[$inst getMaster] getName]]} {
      set second $inst
    }
  }
  if {$second eq ""} {
    puts "error: no second stage behind [$first getName]"
    exit 1
  }
  set orders [lmap order $orders {lsearch -all -inline -not -exact $order $second}]
  for {set k 0} {$k < $scan_chains} {incr k} {
    set at [lsearch -exact [lindex $orders $k] $first]
    if {$at >= 0} {
      lset orders $k [linsert [lindex $orders $k] [expr {$at + 1}] $second]
    }
  }
}

# chains from south to north in the order of their input ports
set inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
      puts "error: $name has no scan_out\[$index\]"
      exit 1
    }
    lappend inputs [list $index {*}[port_centre $block $name]]
  }
}
set inputs [lsort -integer -index 2 $inputs]
if {[llength $inputs] != $scan_chains} {
  puts "error: [llength $inputs] scan inputs for $scan_chains chains"
  exit 1
}

set clock_net [[$block findBTerm $scan_clock_port] getNet]
set input_buffer [$db findMaster $scan_port_buffer]
set latch_master [$db findMaster $lockup_master]
set tie_master [$db findMaster $tie_high_master]

# the scan outputs are driven low until now: their port buffers are kept
# and what fed them is removed once it drives nothing
set dead_drivers {}
set report_file [open $reports/6_stitch_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set order [lindex $orders $k]
  lassign [lindex $inputs $k] index in_x in_y
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"

  # port buffer in front of the chain
  set in_net [[$block findBTerm $in_name] getNet]
  set buffer [new_cell $block $input_buffer scan_in_buffer_$index $in_x $in_y]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $previous
  # kept from the repairs, which would remove it since the path is false
  $buffer setDoNotTouch 1

  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # lockup latch beside the last flop, open while the clock is low
  lassign [centre [lindex $order end]] last_x last_y
  set latch [new_cell $block $latch_master scan_lockup_$index $last_x $last_y]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $clock_net
  set tie [new_cell $block $tie_master scan_lockup_tie_$index $last_x $last_y]
  set tie_net [odb::dbNet_create $block scan_lockup_reset_$index]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set latch_net [odb::dbNet_create $block scan_lockup_q_$index]
  [$latch findITerm Q] connect $latch_net

  set out_net [[$block findBTerm $out_name] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || [llength [[$out_buffer getMaster] getMTerms]] < 2} {
    puts "error: $out_name has no port buffer"
    exit 1
  }
  set buffer_input [$out_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $latch_net
  if {$old_net ne "NULL"} {
    lappend dead_drivers [$old_net getName]
  }

  set first_name [[lindex $order 0] getName]
  set last_name [[lindex $order end] getName]
  puts $report_file "chain $index  $in_name -> $out_name  [llength $order] flops  first $first_name  last $last_name"
}
close $report_file

# remove the constant drivers of the old scan outputs, back to their source
set removed 0
while {[llength $dead_drivers] > 0} {
  set net_name [lindex $dead_drivers 0]
  set dead_drivers [lrange $dead_drivers 1 end]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_drivers [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "stitch: $scan_chains chains over $flop_count flops, $removed constant drivers removed"

global_connect
detailed_placement
check_placement -verbose

# long scan wires to and from the ports get buffers, and scan_en its tree
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/6_stitch_slack.txt
report_tns -digits 3 >> $reports/6_stitch_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_stitch_drv.txt

write_db $::env(RESULTS_DIR)/6_stitch.odb
write_def $::env(RESULTS_DIR)/6_stitch.def
write_verilog $::env(RESULTS_DIR)/6_stitch.v
