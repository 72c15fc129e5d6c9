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

# the partitions' own TopMetal1 straps, in top coordinates
proc strap_boxes {inst net_name} {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getLocation]
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# the top's straps take the pitch of the partition's and start on its first
# VDD strap, so that they lie exactly on the straps of all four
set first [$block findInst [lindex $partitions 0]]
set first_vdd [lindex [strap_boxes $first VDD] 0]
set core [$block getCoreArea]
set pitch_dbu [expr {round($top_strap_pitch * $dbu)}]
set offset [expr {(([lindex $first_vdd 0] - [$core xMin]) % $pitch_dbu) / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# fifo srams: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name fifo -macro -cells $fifo_master -halo [list $fifo_halo $fifo_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid fifo -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# every partition strap must lie under a top strap of its own net
set misses 0
foreach name $partitions {
  set inst [$block findInst $name]
  foreach net_name {VDD VSS} {
    set wires {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
          lappend wires [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach strap [strap_boxes $inst $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      set covered 0
      foreach wire $wires {
        lassign $wire wx0 wy0 wx1 wy1
        if {$wx0 <= $sx0 && $wx1 >= $sx1 && $wy0 <= $sy0 && $wy1 >= $sy1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr misses
      }
    }
  }
}
puts "partition straps without a top strap: $misses"
if {$misses > 0} {
  exit 1
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
write_def $::env(RESULTS_DIR)/4_pdn.def
