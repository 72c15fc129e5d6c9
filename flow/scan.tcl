source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# each plain flop and its scan twin with the same drive and outputs
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "error: no scan_en net"
  exit 1
}

# the netlist is flat in the database, so a flop is rebuilt under its
# own name on the twin master and its nets are joined pin by pin
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  # each flop shifts into itself until the chains are stitched by location
  # after placement, so that no scan input is left open and untimed
  set q [$scan_inst findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_q]
    $q connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan flops: $swapped swapped, $plain plain flops left"
if {$plain > 0} {
  exit 1
}

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
