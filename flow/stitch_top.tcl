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
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {/ _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

# scan flops of each domain, by the clock that reaches them in the functional mode
set domain_of [dict create]
foreach domain $scan_domains {
  foreach cell [all_registers -clock [get_clocks $domain] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set name [$inst getName]
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
      if {[dict exists $domain_of $name]} {
        puts "error: $name is clocked by [dict get $domain_of $name] and $domain"
        exit 1
      }
      dict set domain_of $name $domain
    }
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]] &&
      ![dict exists $domain_of [$inst getName]]} {
    puts "error: scan flop [$inst getName] has no functional clock"
    incr unclocked
  }
}
if {$unclocked > 0 || [dict size $domain_of] == 0} {
  exit 1
}

# synchronizer pairs: a first stage is always followed by its second
set second_of [dict create]
foreach name [dict keys $domain_of] {
  set matched 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set first [$block findInst $name]
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$inst getName]]} {
      set second [$inst getName]
    }
  }
  if {$second eq ""} {
    puts "error: no second stage behind $name"
    exit 1
  }
  dict set second_of $name $second
}
if {[dict size $second_of] == 0} {
  puts "error: no synchronizer first stage matches $sync_first_stages"
  exit 1
}
set seconds [dict values $second_of]

# chains in the order of their ports from west to east
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains [list $index {*}[port_centre $block [$bterm getName]]]
  }
}
set chains [lsort -integer -index 1 $chains]
if {[llength $chains] != $scan_chains} {
  puts "error: [llength $chains] scan inputs for $scan_chains chains"
  exit 1
}

# the last flop of each chain is the core flop nearest its scan_out pin
set taken {}
set last_of [dict create]
foreach chain $chains {
  set index [lindex $chain 0]
  lassign [port_centre $block "scan_out\[$index\]"] out_x out_y
  set best ""
  set best_distance 0
  dict for {name domain} $domain_of {
    if {$domain ne $scan_last_domain || $name in $taken || $name in $seconds ||
        [dict exists $second_of $name]} {
      continue
    }
    lassign [centre [$block findInst $name]] x y
    set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lappend taken $best
  dict set last_of $index $best
}

# each domain's flops are cut into slabs of equal count from west to east,
# one a chain, and each slab is walked in columns
set column_width [expr {round($scan_column_width * $dbu)}]
set segments [dict create]
foreach domain $scan_domains {
  set flops {}
  dict for {name flop_domain} $domain_of {
    if {$flop_domain eq $domain && $name ni $taken && $name ni $seconds} {
      lassign [centre [$block findInst $name]] x y
      lappend flops [list $name $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  for {set k 0} {$k < $scan_chains} {incr k} {
    set slab [lrange $flops [expr {$k * $count / $scan_chains}] [expr {($k + 1) * $count / $scan_chains - 1}]]
    set keyed {}
    foreach flop $slab {
      lassign $flop name x y
      set column [expr {$x / $column_width}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list [expr {$column * 100000000 + $along}] $name]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] {
      set name [lindex $entry 1]
      lappend order $name
      if {[dict exists $second_of $name]} {
        lappend order [dict get $second_of $name]
      }
    }
    dict set segments $domain $k $order
  }
}

# the clock root of each domain, which the lockup latches take as their gate
set root_of [dict create]
foreach {domain root_pin} $scan_domain_roots {
  set inst_name [join [lrange [split $root_pin /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "error: no clock root $root_pin"
    exit 1
  }
  dict set root_of $domain [[$inst findITerm [lindex [split $root_pin /] end]] getNet]
}

set input_buffer [$db findMaster $scan_port_buffer]
set latch_master [$db findMaster $lockup_master]
set tie_master [$db findMaster $tie_high_master]

proc lockup {block name previous clock_net} {
  global latch_master tie_master
  set x 0
  set y 0
  foreach iterm [$previous getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
    }
  }
  foreach bterm [$previous getBTerms] {
    lassign [port_centre $block [$bterm getName]] x y
  }
  set latch [new_cell $block $latch_master $name $x $y]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $clock_net
  set tie [new_cell $block $tie_master ${name}_tie $x $y]
  set tie_net [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set latch_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $latch_net
  return $latch_net
}

set first_partition [$block findInst [lindex $scan_partitions 0]]
set last_partition [$block findInst [lindex $scan_partitions end]]
set dead_drivers {}
set report_file [open $reports/6_stitch_chains.txt w]
foreach chain $chains {
  lassign $chain index in_x in_y
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"

  # port buffer in front of the chain, kept from the repairs of false paths
  set buffer [new_cell $block $input_buffer scan_in_buffer_$index $in_x $in_y]
  [$buffer findITerm A] connect [[$block findBTerm $in_name] getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $previous
  $buffer setDoNotTouch 1

  # the top's segments, one a domain, each ended by a lockup latch
  set count 0
  foreach domain $scan_domains {
    foreach name [dict get $segments $domain $index] {
      set inst [$block findInst $name]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $block $inst Q]
      incr count
    }
    set previous [lockup $block scan_lockup_${domain}_$index $previous [dict get $root_of $domain]]
  }

  # through the partitions, which the netlist already chains west to east
  set partition_in [$first_partition findITerm $in_name]
  set old_net [$partition_in getNet]
  $partition_in disconnect
  $partition_in connect $previous
  if {$old_net ne "NULL"} {
    lappend dead_drivers [$old_net getName]
  }
  set partition_out [$last_partition findITerm $out_name]
  $partition_out disconnect
  set previous [odb::dbNet_create $block scan_partitions_out_$index]
  $partition_out connect $previous

  # last flop at the scan_out pin, which drives the old port buffer
  set last [$block findInst [dict get $last_of $index]]
  set scan_data [$last findITerm SCD]
  $scan_data disconnect
  $scan_data connect $previous
  set last_net [output_net $block $last Q]
  incr count

  set out_buffer ""
  foreach iterm [[[$block findBTerm $out_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || [$out_buffer findITerm A] eq "NULL"} {
    puts "error: $out_name has no port buffer"
    exit 1
  }
  set buffer_input [$out_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $last_net
  if {$old_net ne "NULL"} {
    lappend dead_drivers [$old_net getName]
  }

  puts $report_file "chain $index  $in_name -> $out_name  $count flops  last [dict get $last_of $index]"
}
close $report_file

# remove what drove the old scan ports and partition inputs, back to their source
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
    if {[[$driver getMaster] isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_drivers [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "stitch: $scan_chains chains over [dict size $domain_of] top flops, $removed old drivers removed"

global_connect
detailed_placement
check_placement -verbose

# long scan wires to and from the partitions get buffers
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
