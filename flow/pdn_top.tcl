source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS_DIR)/3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the partitions' own TopMetal1 straps, in top coordinates; partitions
# are placed unturned, so a shift is enough
proc strap_boxes {inst net_name} {
  lassign [$inst getLocation] x y
  set boxes {}
  set mterm [[$inst getMaster] findMTerm $net_name]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# the top's straps take the pitch, the net order and the spacing of the
# partition's, counted from its first strap (an offset counts to a strap's
# centre), so that they lie exactly on the straps of all four
set first [$block findInst [lindex $partitions 0]]
set first_vdd [lindex [strap_boxes $first VDD] 0]
set first_vss [lindex [strap_boxes $first VSS] 0]
if {[lindex $first_vdd 0] < [lindex $first_vss 0]} {
  set starts_with POWER
  set lead $first_vdd
  set follow $first_vss
} else {
  set starts_with GROUND
  set lead $first_vss
  set follow $first_vdd
}
set core [$block getCoreArea]
set pitch_dbu [expr {round($top_strap_pitch * $dbu)}]
set lead_centre [expr {([lindex $lead 0] + [lindex $lead 2]) / 2}]
set offset [expr {(($lead_centre - [$core xMin]) % $pitch_dbu) / double($dbu)}]
set spacing [expr {([lindex $follow 0] - [lindex $lead 2]) / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $offset -spacing $spacing -starts_with $starts_with
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# fifo srams: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name fifo -macro -cells $fifo_master -halo [list $fifo_halo $fifo_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid fifo -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# the grid stops at the partitions, so each of their straps gets a top strap
# of its own, centred on it and running the full core height, which joins
# it to the grid's straps in the strips above and below the row; it is wider
# than the partition's pin, because it carries the partition's current from
# the strips to the middle of the row
set misses 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set top_layer [[ord::get_db_tech] findLayer TopMetal1]
  set wires {}
  foreach other [$net getSWires] {
    foreach wire [$other getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend wires [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  foreach name $partitions {
    foreach strap [strap_boxes [$block findInst $name] $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      if {[lsearch -exact $wires [list $sx0 $sx1]] < 0} {
        incr misses
      }
      set widen [expr {max(0, (round($partition_strap_width * $dbu) - ($sx1 - $sx0)) / 2)}]
      odb::dbSBox_create $swire $top_layer [expr {$sx0 - $widen}] [$core yMin] [expr {$sx1 + $widen}] \
        [$core yMax] STRIPE
    }
  }
}

# a partition strap off the top pitch would join nothing in the strips
puts "partition straps off the top strap pitch: $misses"
if {$misses > 0} {
  exit 1
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
write_def $::env(RESULTS_DIR)/4_pdn.def
