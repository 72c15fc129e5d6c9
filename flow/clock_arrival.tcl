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

# a tree's mean over every register it clocks: a partition's clock pin stands
# for the registers behind it, at the mean that its timing session measured
proc tree_mean {pins corner} {
  global leaf_blocks
  set block [ord::get_db_block]
  set inside ""
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    set name [file rootname $lib]_clock.txt
    if {[file exists $name]} {
      set handle [open $name]
      regexp {registers (\d+) min [-0-9.]+ mean ([-0-9.]+)} [gets $handle] -> count inside
      close $handle
    }
  }
  set total 0.0
  set weight 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set at [rise_latency $name $corner]
    set iterm [$block findITerm $name]
    if {$inside ne "" && [info exists leaf_blocks] && $iterm ne "NULL"
        && [[[$iterm getInst] getMaster] getName] in $leaf_blocks} {
      set total [expr {$total + $count * ($at + $inside)}]
      incr weight $count
    } else {
      set total [expr {$total + $at}]
      incr weight
    }
  }
  expr {$total / $weight}
}

# delay cells on the scan_clk input of each clock mux, as many as the gap of
# the tree's mean arrival to the latest tree's takes at the cell's own delay:
# the timer reads a new cell on unrouted wires at a small part of its delay,
# so the trees are not measured again while the cells go in
proc balance_shift_trees {sinks_of report estimate} {
  global shift_branches shift_window shift_steps shift_delay_cell shift_delay_step shift_offsets
  set block [ord::get_db_block]
  # a tree aimed late by its own offset is measured without it
  set latest 0.0
  foreach {pin_name clock} $shift_branches {
    set offset 0.0
    if {[info exists shift_offsets] && [dict exists $shift_offsets $clock]} {
      set offset [dict get $shift_offsets $clock]
    }
    set latest [expr {max($latest, [tree_mean [dict get $sinks_of $pin_name] slow] - $offset)}]
  }
  puts $report [format "latest tree mean %.3f" $latest]
  foreach {pin_name clock} $shift_branches {
    set sinks [dict get $sinks_of $pin_name]
    set before [tree_mean $sinks slow]
    set count 0
    set aim $latest
    if {[info exists shift_offsets] && [dict exists $shift_offsets $clock]} {
      set aim [expr {$latest + [dict get $shift_offsets $clock]}]
    }
    if {$aim - $before > $shift_window} {
      set count [expr {min($shift_steps, int(round(($aim - $before) / $shift_delay_step)))}]
    }
    set name [string map {/ _} [join [lrange [split $pin_name /] 0 end-2] /]]

    # the tree builder's copies of the mux take their scan_clk with it
    set mux [string map {/ _} [file dirname $pin_name]]
    set pins [list $pin_name]
    foreach inst [$block getInsts] {
      if {[string match "clone_*_$mux" [$inst getName]]} {
        lappend pins "[$inst getName]/[file tail $pin_name]"
      }
    }
    for {set step 0} {$step < $count} {incr step} {
      set nets [lsort -unique [lmap pin $pins {[$block findITerm $pin] getNet}]]
      set kept [[lindex $nets 0] isDoNotTouch]
      foreach net $nets {
        $net setDoNotTouch 0
      }
      set delay [insert_buffer -buffer_cell $shift_delay_cell -load_pins [get_pins $pins] \
        -load_pins_on_diff_nets -buffer_name ${name}_shift_delay -net_name ${name}_shift_delay]
      foreach net $nets {
        $net setDoNotTouch $kept
      }
      [[$block findITerm $pin_name] getNet] setDoNotTouch $kept

      # in func this branch carries no clock, and repairs would take the cell out
      [$block findInst [get_full_name $delay]] setDoNotTouch 1
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
    puts $report [format "%s %s %.3f, %d delay cells of %.3f ns" $pin_name $clock $before $count \
      $shift_delay_step]
  }
}

# the partitions' registers as the top sees them: the arrival at each block's
# clock pin plus the spread that the block's own timing session measured
# from that pin, which the view's clock tree paths give only as extremes
proc block_window {clock corner} {
  global leaf_blocks
  set block [ord::get_db_block]
  set spread ""
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    set name [file rootname $lib]_clock.txt
    if {[file exists $name]} {
      set handle [open $name]
      set spread [gets $handle]
      close $handle
    }
  }
  if {![regexp {^(\S+) registers \d+ min ([-0-9.]+) mean ([-0-9.]+) max ([-0-9.]+)} $spread -> \
      port least mean most]} {
    puts "error: no register arrivals of the blocks at $corner"
    exit 1
  }
  set early ""
  set late ""
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $leaf_blocks} {
      continue
    }
    set at [rise_latency "[$inst getName]/$port" $corner]
    set early [expr {$early eq "" ? $at + $least : min($early, $at + $least)}]
    set late [expr {$late eq "" ? $at + $most : max($late, $at + $most)}]
    set total [expr {$total + $at + $mean}]
    incr count
  }
  if {$count == 0} {
    puts "error: no block of $leaf_blocks on $clock"
    exit 1
  }
  list $early [expr {$total / $count}] $late
}

# the top's own registers and srams hang on branches that the tree builder
# left short of the partitions' registers, so each net whose earliest sink
# comes more than the skew before the partitions' latest register gets
# buffers in front of its sinks; a buffer that would take a sink more than
# the skew past their earliest register comes out again
proc balance_leaves {clock report} {
  global leaf_skew leaf_steps leaf_delay_cell leaf_blocks
  set block [ord::get_db_block]
  lassign [block_window $clock slow] early mean late
  set lower [expr {$late - $leaf_skew}]
  set upper [expr {$early + $leaf_skew}]
  if {$upper < $lower} {
    set lower $mean
    set upper $mean
  }
  puts $report [format "%s blocks' registers %.3f to %.3f, mean %.3f; top's sinks aimed at %.3f to %.3f" \
    $clock $early $late $mean $lower $upper]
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
    set arrivals [lmap pin $sinks {rise_latency $pin slow}]
    set before [tcl::mathfunc::min {*}$arrivals]
    set earliest $before
    set name [string map {/ _ [ _ ] _} $net_name]
    set steps 0
    while {$steps < $leaf_steps && $earliest < $lower} {
      set buffer [insert_buffer -buffer_cell $leaf_delay_cell -load_pins [get_pins $sinks] \
        -buffer_name ${name}_leaf_delay -net_name ${name}_leaf_delay]
      set arrivals [lmap pin $sinks {rise_latency $pin slow}]
      if {[tcl::mathfunc::max {*}$arrivals] > $upper} {
        # remove_buffers without a name strips every buffer, the tree too
        set buffer_name [get_full_name $buffer]
        if {$buffer_name eq "" || [$block findInst $buffer_name] eq "NULL"} {
          puts "error: no leaf buffer to take out on $net_name"
          exit 1
        }
        remove_buffers $buffer_name
        break
      }
      set earliest [tcl::mathfunc::min {*}$arrivals]
      incr steps
    }
    if {$steps > 0} {
      incr leaves
      incr added $steps
      puts $report [format "%s, %d registers: %.3f -> %.3f, %d buffers" $net_name [llength $sinks] \
        $before $earliest $steps]
    }
  }
  puts $report [format "%s: %d nets delayed by %d buffers" $clock $leaves $added]
}
