source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/7_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set reports $::env(REPORTS_DIR)

# the floorplan's routing blockages over the srams also cover their pins,
# which the router then cannot reach cleanly; the srams' own obstructions
# close Metal1 to Metal4 over them anyway, so the blockages are dropped
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $sram_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "grt: $dropped routing blockages over srams dropped"

# the srams' Metal1 runs wide along their edges, where the kit wants more
# than the LEF's spacing, so a thin Metal1 blockage keeps wires further off
set clearance [expr {round($sram_metal1_clearance * $dbu)}]
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach box $sram_boxes {
  lassign $box x0 y0 x1 y1
  foreach strip [list [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] $y0] \
                      [list [expr {$x0 - $clearance}] $y1 [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]] \
                      [list [expr {$x0 - $clearance}] $y0 $x0 $y1] \
                      [list $x1 $y0 [expr {$x1 + $clearance}] $y1]] {
    odb::dbObstruction_create $block $metal1 {*}$strip
  }
}

# the abstract of a hardened block carries no antenna figures, so each net
# across its edge gets a diode beside the block's pin and beside every gate
# that the block drives
if {[info exists block_antenna_masters]} {
  set diode [[ord::get_db] findMaster $antenna_diode]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_antenna_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        lappend places [$iterm getBBox]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [[$load getInst] getBBox]
          }
        }
      }
      foreach box $places {
        set cell [odb::dbInst_create $block $diode block_antenna_$diodes]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$cell findITerm A] connect $net
        $net setDoNotTouch $kept
        incr diodes
      }
    }
  }
  puts "grt: $diodes diodes at the edges of hardened blocks"
  detailed_placement
  check_placement -verbose
  global_connect
}

# layers, with a little of Metal2 and Metal3 held back for pin access
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the router stops here on overflow, so detailed routing never starts on it
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/8_grt_before_repair.txt
report_worst_slack -min -digits 3 >> $reports/8_grt_before_repair.txt

# repair on the routes, hold with the shift paths and sram margin as after the tree
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins $sram_clock_pins]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion.rpt

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $reports/8_grt_antenna.txt

source $::env(FLOW_DIR)/read_constraints.tcl
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $reports/8_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/8_grt_hold.txt
report_worst_slack -max -digits 3 > $reports/8_grt_slack.txt
report_tns -digits 3 >> $reports/8_grt_slack.txt
report_worst_slack -min -digits 3 >> $reports/8_grt_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_grt_drv.txt

write_db $::env(RESULTS_DIR)/8_grt.odb
write_def $::env(RESULTS_DIR)/8_grt.def
write_guides $::env(RESULTS_DIR)/8_grt.guide
