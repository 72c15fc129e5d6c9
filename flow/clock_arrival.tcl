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

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_latency [get_full_name $pin] $corner]}]
  }
  expr {$total / [llength $pins]}
}

# delay cells on the scan_clk input of each clock mux until the mean arrival
# of every tree is within the window of the latest one
proc balance_shift_trees {sinks_of report estimate} {
  global shift_branches shift_window shift_steps shift_delay_cell
  set block [ord::get_db_block]
  set latest 0.0
  foreach {pin_name clock} $shift_branches {
    set latest [expr {max($latest, [mean_arrival [dict get $sinks_of $pin_name] slow])}]
  }
  puts $report [format "latest tree mean %.3f" $latest]
  foreach {pin_name clock} $shift_branches {
    set sinks [dict get $sinks_of $pin_name]
    set before [mean_arrival $sinks slow]
    set name [string map {/ _} [join [lrange [split $pin_name /] 0 end-2] /]]
    for {set step 0} {$step < $shift_steps} {incr step} {
      if {$latest - [mean_arrival $sinks slow] <= $shift_window} {
        break
      }
      set net [[$block findITerm $pin_name] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      set delay [insert_buffer -buffer_cell $shift_delay_cell -load_pins [get_pins $pin_name] \
        -buffer_name ${name}_shift_delay -net_name ${name}_shift_delay]
      $net setDoNotTouch $kept
      [[$block findITerm $pin_name] getNet] setDoNotTouch $kept
      if {$estimate} {
        estimate_parasitics -placement
      }

      # in func this branch carries no clock, and repairs would take the cell out
      [$block findInst [get_full_name $delay]] setDoNotTouch 1
    }
    puts $report [format "%s %s %.3f -> %.3f, %d delay cells" $pin_name $clock $before \
      [mean_arrival $sinks slow] $step]
  }
}

# latest register arrival of a clock, with the tree inside hardened blocks
# that their timing views give
proc latest_arrival {clock corner} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -scene $corner -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise\n.*?\n\s*[-0-9.]+\s+([-0-9.]+)\s+latency} $text -> latest]} {
    puts "error: no latency of $clock"
    exit 1
  }
  return $latest
}

# the top's own registers and srams hang on branches that the tree builder
# left short of the partitions' registers, so the sinks on each net that comes
# more than the window before the latest arrival get buffers in front of them;
# hardened blocks keep the tree that their pins already see
proc balance_leaves {clock report} {
  global leaf_window leaf_steps leaf_delay_cell leaf_blocks
  set block [ord::get_db_block]
  set latest [latest_arrival $clock slow]
  puts $report [format "%s latest arrival %.3f" $clock $latest]
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] in $leaf_blocks} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] [get_full_name $pin]
  }
  set leaves 0
  set added 0
  foreach net_name [lsort [dict keys $groups]] {
    set sinks [dict get $groups $net_name]
    set earliest [tcl::mathfunc::min {*}[lmap pin $sinks {rise_latency $pin slow}]]
    set before $earliest
    set name [string map {/ _ [ _ ] _} $net_name]
    for {set step 0} {$step < $leaf_steps} {incr step} {
      if {$latest - $earliest <= $leaf_window} {
        break
      }
      insert_buffer -buffer_cell $leaf_delay_cell -load_pins [get_pins $sinks] \
        -buffer_name ${name}_leaf_delay -net_name ${name}_leaf_delay
      set earliest [tcl::mathfunc::min {*}[lmap pin $sinks {rise_latency $pin slow}]]
    }
    if {$step > 0} {
      incr leaves
      incr added $step
      puts $report [format "%s, %d registers: %.3f -> %.3f, %d buffers" $net_name [llength $sinks] \
        $before $earliest $step]
    }
  }
  puts $report [format "%s: %d nets delayed by %d buffers" $clock $leaves $added]
}
