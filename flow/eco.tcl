source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/9_route.odb
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
source $::env(FLOW_DIR)/clock_arrival.tcl

proc limit_violators {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# the point at the given distance in front of a block pin, out from the
# block's edge that the pin lies on
proc pin_front {iterm clearance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set distances [list \
    [expr {abs($px - [$box xMin] / double($dbu))}] [list [expr {[$box xMin] / double($dbu) - $clearance}] $py] \
    [expr {abs([$box xMax] / double($dbu) - $px)}] [list [expr {[$box xMax] / double($dbu) + $clearance}] $py] \
    [expr {abs($py - [$box yMin] / double($dbu))}] [list $px [expr {[$box yMin] / double($dbu) - $clearance}]] \
    [expr {abs([$box yMax] / double($dbu) - $py)}] [list $px [expr {[$box yMax] / double($dbu) + $clearance}]]]
  set best ""
  set least 1e30
  foreach {distance point} $distances {
    if {$distance < $least} {
      set least $distance
      set best $point
    }
  }
  return $best
}

# pins near their slew or load limit on extracted wires are repaired with
# a margin, since sign-off's extraction reads some nets a few percent higher
set report_file [open $reports/9_eco.txt w]
set before [limit_violators]
puts $report_file "pins over limits before: [llength $before] $before"

set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    set left [limit_violators]
    puts $report_file "round $round, pins over limits: [llength $left] $left"
  }
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental

  # a net that an earlier stage kept from repairs is released where it
  # breaks a limit on the routed wires, with its driver
  set over [expr {$round == 1 ? $before : $left}]
  foreach pin_name $over {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          [$other getInst] setDoNotTouch 0
        }
      }
      puts $report_file "released from keeping: [$net getName]"
    }
  }

  # an input of a hardened block that is still over its limit after a round
  # sits on a net that the router took far round a crowded pin edge: a
  # buffer just outside the block's halo in front of the pin leaves the
  # block a short wire, and the detour to a standard cell's looser limit
  if {$round > 1 && [info exists eco_pin_buffer]} {
    foreach pin_name $left {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [pin_front $iterm $eco_pin_clearance] x y
      set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell $eco_pin_buffer \
        -location [list $x $y] -buffer_name pin_buffer -net_name pin_net]
      puts $report_file [format "pin buffer %s at %.2f %.2f for %s" [get_full_name $buffer] $x $y $pin_name]
    }
  }
  repair_design -slew_margin $eco_margin -cap_margin $eco_margin

  # a clock port whose root buffer the repairs took out gets one of its own,
  # since every port needs a buffer between it and logic
  if {$round == 1} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set bare 0
        foreach iterm [$net getITerms] {
          if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
          }
        }
        if {$bare} {
          set port [get_full_name $source]
          set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
            -buffer_name ${port}_port -net_name ${port}_port]
          [$block findInst [get_full_name $buffer]] setDoNotTouch 1
          puts $report_file "clock port $port buffered"
        }
      }
    }
  }

  # the top's own registers are brought up to the partitions' on extracted
  # wires, before hold is repaired against the new arrivals
  if {$round == 1 && [info exists leaf_skew]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
    balance_leaves core_clk $report_file
  }

  # hold on extracted wires, with the scan paths, and at the top also in
  # shift, where the paths between the three trees are timed
  if {$round == 1 && [info exists eco_hold_margin]} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin
    if {[info exists shift_branches]} {
      set sinks_of [dict create]
      foreach {pin_name clock} $shift_branches {
        dict set sinks_of $pin_name [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
      }
      delete_clock [all_clocks]
      unset_case_analysis [get_ports scan_mode]
      set sdc_file $::env(SDC_FILE)
      set ::env(SDC_FILE) $::env(SHIFT_SDC)
      source $::env(FLOW_DIR)/read_constraints.tcl
      set ::env(SDC_FILE) $sdc_file
      set_propagated_clock [all_clocks]

      # the tree stage balanced the trees on estimated wires, which read the
      # long scan_clk branches slower than the routed ones, so they are
      # balanced again here
      balance_shift_trees $sinks_of $report_file 0
      repair_timing -hold -hold_margin $eco_hold_margin

      # the hold cells at the tester's inputs can take a port past its setup
      # budget in shift, which the functional repairs never time
      if {[info exists eco_shift_setup_margin]} {
        repair_timing -setup -setup_margin $eco_shift_setup_margin
      }
      delete_clock [all_clocks]
      unset_case_analysis [get_ports scan_mode]
      source $::env(FLOW_DIR)/read_constraints.tcl
      set_propagated_clock [all_clocks]
    }

    # the hold cells load the nets that they sit on
    repair_design -slew_margin $eco_margin -cap_margin $eco_margin
  }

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
    detailed_route -output_drc $reports/9_eco_drc.rpt \
      -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -droute_end_iter $route_iterations -verbose 1
  }
}

set left [limit_violators]
puts $report_file "pins over limits after: [llength $left] $left"
close $report_file

write_db $::env(RESULTS_DIR)/9_eco.odb
write_def $::env(RESULTS_DIR)/9_eco.def
