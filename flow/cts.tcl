source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/6_stitch.odb
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(RC_FILE)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the fences keep each unit together through placement, but the legalizer
# keeps every cell that is not in a fence's group outside it, which put the
# clock buffers of fenced registers up to 670 um away from them; placed
# members stay where they are
if {[info exists released_fences]} {
  foreach name $released_fences {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      puts "error: no fence $name to release"
      exit 1
    }
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "cts: fence $name released"
  }
}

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

# an input that still meets logic gets its buffer here; clock ports stay bare
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port -net_name ${name}_port
  }
}

# port buffers are kept from later repairs, which would remove those on
# paths that the constraints only bound
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# each clock gate moves to the middle of the registers behind it. the gate of
# the configuration registers, whose loaded set spans 4.7 mm of the south
# strip, otherwise stands where its enable logic pulls it, and the builder
# delays every other branch to the far end of the gate's subtree (4.4 ns
# against 3.1 with the gate in the middle)
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
set gate_report [open $reports/7_cts_clock_gates.txt w]
foreach inst [$block getInsts] {
  if {![info exists centred_clock_gates] || ![string match $centred_clock_gates [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex [$sink getLocation] 0}]
  set ys [lmap sink $sinks {lindex [$sink getLocation] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] x0 y0
  $inst setLocation $x $y
  puts $gate_report [format "%s, %d registers: (%.1f, %.1f) -> (%.1f, %.1f) um" [$inst getName] \
    [llength $sinks] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $gate_report
detailed_placement

# tree
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter]
if {[file exists $::env(HOOKS_DIR)/cts.tcl]} {
  source $::env(HOOKS_DIR)/cts.tcl
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the partitions' clock pins stay off the tree builder's sinks: balanced
# with their timing views' insertion, the top's tree reached them through
# 20 levels at 3.3 ns and its own registers at 5.5 ns. they get a branch of
# their own from the root once the tree stands
set block_loads {}
if {[info exists block_clock_pins]} {
  foreach pin [get_pins $block_clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend block_loads [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "cts: [llength $block_loads] block clock pins taken off the tree"
}

clock_tree_synthesis {*}$cts_options

detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a line of buffers at most block_branch_step apart from a driver to a load
# pin, placed from the pin back towards the driver along the pin's row and
# then the driver's column; it returns the line's cells, its head pin, the
# length and the count
proc branch_line {iterm driver prefix} {
  global block_branch_step block_branch_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$driver getInst] getLocation] dx dy
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $block_branch_step)))}]
  set load_pin [iterm_name $iterm]
  set cells {}
  for {set k 0} {$k < $count} {incr k} {
    set walked [expr {$length * $k / double($count) * $dbu}]
    set run [expr {abs($px - $dx)}]
    if {$walked <= $run} {
      set x [expr {$px + ($dx > $px ? $walked : -$walked)}]
      set y $py
    } else {
      set x $dx
      set y [expr {$py + ($dy > $py ? $walked - $run : $run - $walked)}]
    }
    set buffer [insert_buffer -buffer_cell $block_branch_buffer -load_pins [get_pins $load_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_branch -net_name ${prefix}_branch]
    lappend cells [get_full_name $buffer]
    set load_pin [get_full_name $buffer]/A
  }
  list $cells $load_pin $length $count
}

# every net of a clock's tree from its root down through the tree's buffers,
# the nets behind clock gates left out
proc tree_nets {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getFirstOutput] eq "NULL" || $net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# the builder hangs each clock gate where a register would hang, so the
# gate's own subtree comes on top of the tree's latency (1.8 ns at the gate
# of the configuration registers). the gate takes its clock instead from a
# net of the tree that arrives earlier by that subtree's depth and whose
# driver stands within a branch step of the gate, through a line of buffers
# from that driver, and delay cells at the gate bring its registers to the
# mean of the others. a net chosen by its arrival alone had its driver 3.4 mm
# away across the die, and the gate's wire back to it slowed that half of
# the tree and left the gate's registers 0.9 ns late
set gate_cells {}
if {[info exists centred_clock_gates]} {
  source $::env(FLOW_DIR)/clock_arrival.tcl
  set gate_report [open $reports/7_cts_clock_gates.txt a]
  set gated_pins {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $centred_clock_gates [[$inst getMaster] getName]]} {
      set pins {}
      foreach sink [gated_sinks [[$inst findITerm GCLK] getNet]] {
        if {[$sink findITerm CLK] ne "NULL"} {
          lappend pins [get_pins [list [$sink getName]/CLK]]
        }
      }
      lappend gates $inst $pins
      lappend gated_pins {*}$pins
    }
  }
  set others {}
  set gated_names [lmap pin $gated_pins {get_full_name $pin}]
  foreach pin [all_registers -clock $block_clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $gated_names} {
      lappend others $pin
    }
  }
  set others_mean [mean_arrival $others slow]
  foreach {inst pins} $gates {
    set clock_pin [$inst findITerm CLK]
    set gate_arrival [rise_latency [$inst getName]/CLK slow]
    set depth [expr {[mean_arrival $pins slow] - $gate_arrival}]
    set aim [expr {$others_mean - $depth - $gate_line_allowance}]
    lassign [$inst getLocation] gx gy

    # the latest net within reach that arrives by the aim, else the nearest
    # that does
    set near ""
    set near_arrival 0.0
    set nearest ""
    set nearest_length 0.0
    foreach net [tree_nets [$clock_pin getNet]] {
      set driver [$net getFirstOutput]
      set arrival [rise_latency [iterm_name $driver] slow]
      if {$arrival > $aim} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set length [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($dbu)}]
      if {$length <= $block_branch_step && ($near eq "" || $arrival > $near_arrival)} {
        set near $net
        set near_arrival $arrival
      }
      if {$nearest eq "" || $length < $nearest_length} {
        set nearest $net
        set nearest_length $length
      }
    }
    set chosen [expr {$near ne "" ? $near : $nearest}]
    if {$chosen eq ""} {
      puts "error: no net of the tree arrives by [format %.3f $aim] ns for [$inst getName]"
      exit 1
    }
    set driver [$chosen getFirstOutput]
    set chosen_arrival [rise_latency [iterm_name $driver] slow]
    $clock_pin disconnect
    $clock_pin connect $chosen
    set prefix [string map {/ _} [$inst getName]]
    lassign [branch_line $clock_pin $driver $prefix] cells head length count
    lappend gate_cells {*}$cells
    estimate_parasitics -placement

    set steps 0
    while {$steps < $block_branch_steps && [mean_arrival $pins slow] < $others_mean - $block_branch_window} {
      set buffer [insert_buffer -buffer_cell $block_branch_delay_cell -load_pins [get_pins [iterm_name $clock_pin]] \
        -buffer_name ${prefix}_gate_delay -net_name ${prefix}_gate_delay]
      lappend gate_cells [get_full_name $buffer]
      estimate_parasitics -placement
      incr steps
    }
    puts $gate_report [format "%s: gate %.3f, subtree %.3f, other registers %.3f; clock from %s at %.3f, %.0f um away, %d buffers, %d delay cells; registers %.3f" \
      [$inst getName] $gate_arrival $depth $others_mean [$chosen getName] $chosen_arrival $length $count $steps \
      [mean_arrival $pins slow]]
  }
  close $gate_report
  detailed_placement
  estimate_parasitics -placement

  # later repairs leave the lines and delay cells as built
  foreach name $gate_cells {
    set cell [$block findInst $name]
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# each block clock pin is fed from the root by a line of buffers at most
# block_branch_step apart, then delayed at its pin until its registers, at
# the mean that the block's own timing session measured from the pin, meet
# the mean of the top's registers
if {[llength $block_loads] > 0} {
  source $::env(FLOW_DIR)/clock_arrival.tcl
  set branch_file [open $reports/7_cts_block_branches.txt w]
  set heads {}
  set branch_cells {}
  foreach load $block_loads {
    lassign $load iterm net
    $iterm connect $net
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "error: the clock net [$net getName] of [$iterm getName] has no driver after the tree"
      exit 1
    }
    set prefix [string map {/ _} [file dirname [iterm_name $iterm]]]
    lassign [branch_line $iterm $driver $prefix] cells load_pin length count
    lappend branch_cells {*}$cells
    set pin_name [iterm_name $iterm]
    lappend heads $load_pin
    puts $branch_file [format "%s: %.0f um from the root, %d buffers" $pin_name $length $count]
  }
  set root [insert_buffer -buffer_cell $block_branch_buffer -load_pins [get_pins $heads] \
    -buffer_name block_branch_root -net_name block_branch_root]
  lappend branch_cells [get_full_name $root]
  detailed_placement
  estimate_parasitics -placement

  # the top's registers against the blocks' own from their pins
  set top_pins {}
  foreach pin [all_registers -clock [get_clocks $block_clock] -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend top_pins $pin
    }
  }
  set top_mean [mean_arrival $top_pins slow]
  lassign [block_window $block_clock slow] early block_mean late
  set inside 0.0
  set pins_count 0
  foreach load $block_loads {
    set inside [expr {$inside + $block_mean - [rise_latency [iterm_name [lindex $load 0]] slow]}]
    incr pins_count
  }
  set inside [expr {$inside / $pins_count}]
  set target [expr {$top_mean - $inside}]

  # a pin that its branch brings later than the aim sets the aim for all, so
  # that the partitions keep one arrival
  set latest_pin 0.0
  foreach load $block_loads {
    set latest_pin [expr {max($latest_pin, [rise_latency [iterm_name [lindex $load 0]] slow])}]
  }
  set target [expr {max($target, $latest_pin)}]
  puts $branch_file [format "top registers' mean %.3f, blocks' registers %.3f past their pins, latest pin %.3f; pins aimed at %.3f" \
    $top_mean $inside $latest_pin $target]
  foreach load $block_loads {
    set pin_name [iterm_name [lindex $load 0]]
    set prefix [string map {/ _} [file dirname $pin_name]]
    set before [rise_latency $pin_name slow]
    set steps 0
    while {$steps < $block_branch_steps && [rise_latency $pin_name slow] < $target - $block_branch_window} {
      set buffer [insert_buffer -buffer_cell $block_branch_delay_cell -load_pins [get_pins $pin_name] \
        -buffer_name ${prefix}_branch_delay -net_name ${prefix}_branch_delay]
      lappend branch_cells [get_full_name $buffer]
      estimate_parasitics -placement
      incr steps
    }
    puts $branch_file [format "%s %.3f -> %.3f, %d delay cells" $pin_name $before [rise_latency $pin_name slow] $steps]
  }
  close $branch_file
  detailed_placement
  estimate_parasitics -placement

  # later repairs leave the branches as built
  foreach name $branch_cells {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# the tree puts the srams' clock pins on short branches, so each one that
# comes early gets buffers in front until it is within reach of the mean
source $::env(FLOW_DIR)/clock_arrival.tcl

# the partition's constraints bring the arrival helpers, the top's do not
if {[info commands mean_clock_arrival] eq ""} {
  source $::env(SDC_HELPER_DIR)/sdc.tcl
}

set latency_file [open $reports/7_cts_sram_latency.txt w]
set mean [mean_clock_arrival core_clk slow]
puts $latency_file [format "registers mean %.3f" $mean]
set sram_clock_pin_names [lsort -dictionary [lmap pin [get_pins $sram_clock_pins] {get_full_name $pin}]]
if {[llength $sram_clock_pin_names] == 0} {
  puts "error: no sram clock pin matches $sram_clock_pins"
  exit 1
}
foreach pin_name $sram_clock_pin_names {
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

# the buffers of the reset and scan enable nets grew into long chains over
# the earlier repairs, so they are removed back to their source and built again
proc from_port {net port} {
  while {$net ne "NULL"} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# nets from the rebuilt sources and ports, through buffers, inverters and the reset
# bypass gates, with the buffers met on the way
proc rebuilt_nets {block} {
  global rebuilt_sources rebuilt_ports reset_bypass_port
  set buffers {}
  set nets {}
  foreach inst [$block getInsts] {
    foreach pattern $rebuilt_sources {
      if {[string match $pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  if {![info exists rebuilt_ports]} {
    set rebuilt_ports {}
  }
  foreach port $rebuilt_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      puts "error: no port $port to rebuild"
      exit 1
    }
    lappend nets [$bterm getNet]
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$output eq "NULL" || $output eq ""} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        if {![$inst isDoNotTouch]} {
          lappend buffers $inst
        }
        lappend nets $output
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets $output
      } elseif {[string match sg13g2_or2_* $master] || [string match sg13g2_nor2_* $master]} {
        set others {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne $net} {
            lappend others [$pin getNet]
          }
        }
        if {[llength $others] == 1 && [from_port [lindex $others 0] $reset_bypass_port]} {
          lappend nets $output
        }
      }
    }
  }
  return [list $buffers $seen]
}

if {[info exists rebuilt_sources]} {
  set chain_buffers [lmap inst [lindex [rebuilt_nets $block] 0] {$inst getName}]
  puts "cts: [llength $chain_buffers] buffers removed from the reset and scan enable nets"
  if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
  }
  estimate_parasitics -placement
}

# setup
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# the rebuilt nets keep the buffering that they have now: later setup, hold
# and limit repairs strung them back into chains of small buffers and delay
# cells, which cost the top's core reset 2.4 ns of recovery over 4 mm
if {[info exists rebuilt_sources] && [info exists rebuilt_kept]} {
  lassign [rebuilt_nets $block] buffers nets
  foreach inst $buffers {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "cts: [llength $nets] reset and scan enable nets and [llength $buffers] buffers kept from later repairs"
}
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

# in shift, scan_clk enters each tree at its mux, and the short trees get
# delay cells on that branch until their sinks arrive with the longest;
# the functional timing above does not see these cells
if {[info exists shift_branches]} {
  set sinks_of [dict create]
  foreach {pin_name clock} $shift_branches {
    dict set sinks_of $pin_name [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  }

  set ::clock_tree_built 1
  delete_clock [all_clocks]
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set sdc_file $::env(SDC_FILE)
  set ::env(SDC_FILE) $::env(SHIFT_SDC)
  source $::env(FLOW_DIR)/read_constraints.tcl
  set ::env(SDC_FILE) $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # every branch is delayed to within the window of the latest one
  set shift_file [open $reports/7_cts_shift_balance.txt w]
  balance_shift_trees $sinks_of $shift_file 1

  # the scan_clk buffers in front of the muxes carry no clock in func, where
  # later repairs would rebuild them, so they are kept as balanced here
  set nets [list [[$block findBTerm $shift_clock_port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        $inst setDoNotTouch 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }

  # paths between the trees are timed only in shift, and so is the scan
  # enable against its tester budget
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $shift_setup_margin
  repair_timing -hold -hold_margin $shift_hold_margin
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts -nonewline $shift_file [sta::redirect_string_end]
  close $shift_file
  detailed_placement
  check_placement -verbose
  global_connect
}

write_db $::env(RESULTS_DIR)/7_cts.odb
write_def $::env(RESULTS_DIR)/7_cts.def
