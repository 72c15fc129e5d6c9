source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)

read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]

# standard-cell area of the instances that match any of the patterns
proc unit_area {block patterns} {
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  return $area
}
set cell_area [unit_area $block *]

# srams in the order of their groups
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set names {}
foreach pattern $sram_groups {
  set group [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == $sram_master" $pattern/*] {
    get_full_name $inst
  }]]
  if {[llength $group] == 0} {
    puts "error: no $sram_master matches $pattern"
    exit 1
  }
  lappend names {*}$group
}

# slots. the first sram stands unturned at the south end of the centre with
# its pins up and the last at the north end with its pins down. the others
# are turned in tiers of two, one flush with each side of the core, their
# pins to the centre, so that the centre stays free for vertical wires.
# beyond column_tiers tiers, the next sram in order stands unturned in the
# centre between the tiers that middle_tiers names, pins up
set sram_count [llength $names]
set turned_count [expr {min(max($sram_count - 2, 0), 2 * $column_tiers)}]
set middle_count [expr {max($sram_count - 2 - $turned_count, 0)}]
if {[llength [lmap tier $middle_tiers {expr {$tier > 0 && $tier < $column_tiers ? [continue] : $tier}}]] > 0} {
  puts "error: middle_tiers $middle_tiers must lie between 1 and [expr {$column_tiers - 1}]"
  exit 1
}
if {$middle_count > [llength $middle_tiers]} {
  puts "error: $sram_count srams leave $middle_count for the middle of the centre, which has room for [llength $middle_tiers]"
  exit 1
}
set middle_tiers [lrange $middle_tiers 0 [expr {$middle_count - 1}]]
set slots [list [list [lindex $names 0] south MX 0]]
set index 1
for {set tier 0} {2 * $tier < $turned_count} {incr tier} {
  if {$tier in $middle_tiers} {
    lappend slots [list [lindex $names $index] middle MX $tier]
    incr index
  }
  lappend slots [list [lindex $names $index] west R90 $tier]
  incr index
  if {2 * $tier + 1 < $turned_count} {
    lappend slots [list [lindex $names $index] east R270 $tier]
    incr index
  }
}
if {$sram_count > 1} {
  lappend slots [list [lindex $names end] north R0 0]
}
set tier_pitch [expr {$sram_width + 2 * $sram_halo}]
set column_height [expr {$tier * $tier_pitch - 2 * $sram_halo}]
set column_width [expr {$tier > 0 ? $sram_height + $sram_halo : 0.0}]

# the halo of a column sram beyond the side of the core takes no core
set sram_blocked [expr {$sram_count * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo) -
  $turned_count * $sram_halo * $tier_pitch}]
puts [format "%d srams: %d tiers of turned srams, columns %.2f um tall, %d in the middle of the centre" \
  $sram_count $tier $column_height $middle_count]

# outline: the smallest die of the given aspect at which the grown cell
# area meets the target utilization of the core less the srams and halos,
# the columns fit above the south strip, and the centre srams leave a
# corridor on each side
set needed [expr {$cell_area * $growth / $target_utilization + $sram_blocked}]
set needed_height [expr {max($column_height, 2 * $sram_height + 2 * $sram_halo) + $sram_halo + $rail_width + $least_strip}]
set needed_width [expr {2 * $column_width + $sram_width + 2 * $sram_halo + 2 * $least_corridor}]
set die_width [expr {$width_step * ceil($least_width / $width_step)}]
while {1} {
  set die_height [expr {$row_height * ceil($aspect_ratio * $die_width / $row_height)}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  if {$core_width * $core_height >= $needed && $core_height >= $needed_height && $core_width >= $needed_width} {
    break
  }
  set die_width [expr {$die_width + $width_step}]
}
puts [format "outline %.2f x %.2f um for %.0f um2 of cells (area needs %.0f um2, height %.1f um, width %.1f um)" \
  $die_width $die_height $cell_area $needed $needed_height $needed_width]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$die_height - $core_margin_y}]]
source $::env(FLOW_DIR)/tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# the columns stand on the south strip, which takes the side pins, and the
# rows above them are left to the north. they start a rail width above a
# row edge, because the rail on the edge would lie under the halo of the
# sram grid and get no via up
set spare_height [expr {$core_y1 - $core_y0 - $needed_height + $least_strip}]
set south_strip [expr {$row_height * floor(($spare_height - 0.001) / $row_height)}]
set south_strip [expr {min($south_strip, $row_height * ceil($least_strip / $row_height))}]
set sram_y0 [expr {$core_y0 + $south_strip + $sram_halo + $rail_width}]
set centre_x0 [expr {round((($core_x0 + $core_x1) / 2.0 - $sram_width / 2.0) / 0.48) * 0.48}]
set west_x0 [expr {$core_x0 + $column_width}]
set east_x1 [expr {$core_x1 - $column_width}]

set sram_boxes {}
foreach slot $slots {
  lassign $slot name side orientation tier
  switch $side {
    west {
      set x $core_x0
      set y [expr {$sram_y0 + $tier * $tier_pitch}]
      set box [list $x $y [expr {$x + $sram_height}] [expr {$y + $sram_width}]]
    }
    east {
      set x [expr {$core_x1 - $sram_height}]
      set y [expr {$sram_y0 + $tier * $tier_pitch}]
      set box [list $x $y [expr {$x + $sram_height}] [expr {$y + $sram_width}]]
    }
    south {
      set x $centre_x0
      set y $sram_y0
      set box [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
    }
    middle {
      set x $centre_x0
      set y [expr {$sram_y0 + $tier * $tier_pitch - $sram_halo - $sram_height / 2.0}]
      set y [expr {$core_y0 + $row_height * floor(($y - $core_y0 - $sram_halo - $rail_width) / $row_height) +
        $sram_halo + $rail_width}]
      set box [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
    }
    north {
      set x $centre_x0
      set y [expr {$core_y1 - $sram_height - $sram_halo - $rail_width}]
      set y [expr {$core_y0 + $row_height * floor(($y - $core_y0) / $row_height) + $sram_halo + $rail_width}]
      set box [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
    }
  }
  place_macro -macro_name $name -location [lrange $box 0 1] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend sram_boxes $box
  puts [format "%-10s %-6s %-4s %8.2f %8.2f" $name $side $orientation {*}[lrange $box 0 1]]
}

# halos and routing blockages over the srams
foreach box $sram_boxes {
  lassign $box x0 y0 x1 y1
  set halo_box [list [expr {max($x0 - $sram_halo, $core_x0)}] [expr {max($y0 - $sram_halo, $core_y0)}] \
    [expr {min($x1 + $sram_halo, $core_x1)}] [expr {min($y1 + $sram_halo, $core_y1)}]]
  lassign [lmap value $halo_box {expr {round($value * $dbu)}}] hx0 hy0 hx1 hy1
  odb::dbBlockage_create $block $hx0 $hy0 $hx1 $hy1
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  foreach layer_name $sram_blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $bx0 $by0 $bx1 $by1
  }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# the rows above the columns beside the north sram are reached only through
# its corridors, so they take no cells. with cells there the global route
# ran out of tracks at the corners of the north sram
set north_box [lindex $sram_boxes end]
set column_top [expr {$sram_y0 + $column_height + $sram_halo}]
if {$sram_count > 1 && $column_height > 0 && $column_top < $core_y1} {
  foreach {x0 x1} [list $core_x0 [expr {[lindex $north_box 0] - $sram_halo}] \
      [expr {[lindex $north_box 2] + $sram_halo}] $core_x1] {
    lassign [lmap value [list $x0 $column_top $x1 $core_y1] {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
    odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
  }
}

# bands are fences across the centre: the parsers' band above the south
# end sram and the output band below the north one, each as tall as its
# units need at the band utilization. the store, the schedule and the pass
# engine take the centre between them
set south_area [unit_area $block $south_units]
set north_area [unit_area $block $north_units]
set band_x0 [expr {$west_x0 + $sram_halo}]
set band_x1 [expr {$east_x1 - $sram_halo}]
set band_width [expr {$band_x1 - $band_x0}]
set lane_share [expr {($lane_rows + 1.0) / $lane_rows}]
set south_floor [expr {[lindex $sram_boxes 0 3] + $sram_halo}]
set north_ceiling [expr {$sram_count > 1 ? [lindex $sram_boxes end 1] - $sram_halo : $core_y1}]
set middle_boxes [lmap slot $slots box $sram_boxes {expr {[lindex $slot 1] eq "middle" ? $box : [continue]}}]
set south_floor [expr {$core_y0 + $row_height * ceil(($south_floor - $core_y0) / $row_height)}]
set north_ceiling [expr {$core_y0 + $row_height * floor(($north_ceiling - $core_y0) / $row_height)}]
set south_top [expr {$south_floor + $row_height * ceil($south_area * $growth / $band_utilization * $lane_share \
  / $band_width / $row_height)}]
set north_bottom [expr {$north_ceiling - $row_height * ceil($north_area * $growth / $band_utilization * $lane_share \
  / $band_width / $row_height)}]
foreach box $middle_boxes {
  if {$south_top > [lindex $box 1] - $sram_halo || $north_bottom < [lindex $box 3] + $sram_halo} {
    puts [format "error: a band reaches the middle sram at %.1f um" [lindex $box 1]]
    exit 1
  }
}
if {$south_top > $north_bottom} {
  puts [format "error: the bands need %.1f um of the centre, and %.1f um are there" \
    [expr {$south_top - $south_floor + $north_ceiling - $north_bottom}] [expr {$north_ceiling - $south_floor}]]
  exit 1
}

# a band as boxes of lane_rows rows with one row between
proc lane_boxes {x0 y0 x1 y1 row_height lane_rows} {
  set boxes {}
  set step [expr {($lane_rows + 1) * $row_height}]
  for {set y $y0} {$y < $y1 - 0.001} {set y [expr {$y + $step}]} {
    lappend boxes [list $x0 $y $x1 [expr {min($y + $lane_rows * $row_height, $y1)}]]
  }
  return $boxes
}
set south_boxes [lane_boxes $band_x0 $south_floor $band_x1 $south_top $row_height $lane_rows]
set north_boxes [lane_boxes $band_x0 $north_bottom $band_x1 $north_ceiling $row_height $lane_rows]
foreach {band_name boxes patterns} [list south $south_boxes $south_units north $north_boxes $north_units] {
  set region [odb::dbRegion_create $block $band_name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
    odb::dbBox_create $region $bx0 $by0 $bx1 $by1
  }
  set group [odb::dbGroup_create $region $band_name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "band %-6s %d boxes, %6d cells" $band_name [llength $boxes] $members]
}
puts [format "unit area south %.0f north %.0f um2; south strip %.1f um, centre %.1f um wide, bands %.1f to %.1f and %.1f to %.1f um" \
  $south_area $north_area $south_strip $band_width $south_floor $south_top $north_bottom $north_ceiling]
set south_strip_top [expr {$core_y0 + $south_strip}]

# pins by interface
set die_centre [expr {$die_width / 2.0}]
set pin_step 4.0
set offset 0.0
foreach pin_name $centre_pins {
  place_pin -pin_name $pin_name -layer $pin_layer_vertical -location [list [expr {$die_centre + $offset}] 0] \
    -force_to_die_boundary
  set offset [expr {$offset + $pin_step}]
}
set side_range "[expr {$core_y0 + $side_pin_margin}]-[expr {$south_strip_top - $side_pin_margin}]"
set placed_ports $centre_pins
foreach {edge patterns} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  lappend placed_ports {*}$ports
  switch $edge {
    left - right { set region "$edge:$side_range" }
    default { set region "$edge:*" }
  }
  set_io_pin_constraint -pin_names $ports -region $region
}

# a port of no interface would land on any edge
set stray_ports [lmap port [get_ports *] {
  expr {[get_full_name $port] in $placed_ports ? [continue] : [get_full_name $port]}
}]
if {[llength $stray_ports] > 0} {
  puts "error: ports without an edge: $stray_ports"
  exit 1
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal $signal_layers

# utilization over the core less the srams and their halos
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set blocked 0.0
foreach box $sram_boxes {
  lassign $box x0 y0 x1 y1
  set blocked [expr {$blocked + (min($x1 + $sram_halo, $core_x1) - max($x0 - $sram_halo, $core_x0)) *
    (min($y1 + $sram_halo, $core_y1) - max($y0 - $sram_halo, $core_y0))}]
}
puts [format "utilization %.1f%% (cells %.0f um2, free core %.0f um2)" \
  [expr {100.0 * $cell_area / ($core_area - $blocked)}] $cell_area [expr {$core_area - $blocked}]]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
