# layout, from the database or, for a small case, from a DEF
if {[info exists ::env(LAYOUT_DEF)]} {
  source $::env(FLOW_DIR)/libraries.tcl
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "error: no design in the layout"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global dbu
  format "%.4f\t%.4f\t%.4f\t%.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set out [open $::env(CELLS_FILE) w]
puts $out "design\t[$block getName]"
puts $out "core\t[microns [$block getCoreArea]]"
puts $out "die\t[microns [$block getDieArea]]"
foreach row [$block getRows] {
  puts $out "row\t[microns [$row getBBox]]"
}

# one line a cell: name, master, its LEF class, placement and outline
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "cell\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getPlacementStatus]\t[microns [$inst getBBox]]"
}
close $out
