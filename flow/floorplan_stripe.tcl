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

# srams of each group in name order, the groups from south to north; in
# that order they pair up face to face across a pin channel, and an odd one
# left over at the top faces up into a channel of its own
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_gap [expr {2 * $sram_halo}]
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
set stack {}
set stack_height 0.0
for {set index 0} {$index < [llength $names]} {incr index 2} {
  if {$index > 0} {
    set stack_height [expr {$stack_height + $pair_gap}]
  }
  lappend stack [lindex $names $index] MX $stack_height
  set stack_height [expr {$stack_height + $sram_height + $sram_channel}]
  if {$index + 1 < [llength $names]} {
    lappend stack [lindex $names [expr {$index + 1}]] R0 $stack_height
    set stack_height [expr {$stack_height + $sram_height}]
  }
}
set sram_count [expr {[llength $stack] / 3}]
set sram_blocked [expr {$sram_count * ($sram_width + $sram_halo) * ($sram_height + 2 * $sram_halo)}]
puts [format "stack of %d srams, %.2f um tall" $sram_count $stack_height]

# outline: the smallest die of the given aspect at which the grown cell
# area meets the target utilization of the core less the srams and halos,
# and the stack with its halos fits between the two strips
set needed [expr {$cell_area * $growth / $target_utilization + $sram_blocked}]
set needed_height [expr {$stack_height + 2 * $sram_halo + $rail_width + 2 * $least_strip}]
set die_width [expr {$width_step * ceil($least_width / $width_step)}]
while {1} {
  set die_height [expr {$row_height * ceil($aspect_ratio * $die_width / $row_height)}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  set core_area [expr {($die_width - 2 * $core_margin_x) * $core_height}]
  if {$core_area >= $needed && $core_height >= $needed_height} {
    break
  }
  set die_width [expr {$die_width + $width_step}]
}
puts [format "outline %.2f x %.2f um for %.0f um2 of cells (area needs %.0f um2, stack %.1f um)" \
  $die_width $die_height $cell_area $needed $needed_height]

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

# the rows left over are shared out evenly between the strips. the stack
# starts a rail width above a row edge, because the rail on the edge would
# lie under the halo of the sram grid and get no via up
set spare_height [expr {$core_y1 - $core_y0 - $stack_height - 2 * $sram_halo - $rail_width}]
set south_strip [expr {$row_height * floor($spare_height / 2.0 / $row_height)}]
set stack_y0 [expr {$core_y0 + $south_strip + $sram_halo + $rail_width}]

set sram_boxes {}
foreach {name orientation offset} $stack {
  set y [expr {$stack_y0 + $offset}]
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend sram_boxes [list $core_x0 $y [expr {$core_x0 + $sram_width}] [expr {$y + $sram_height}]]
}
set stack_y1 [expr {$stack_y0 + $stack_height}]
set north_strip [expr {$core_y1 - $stack_y1 - $sram_halo}]

# halos and routing blockages over the srams
foreach box $sram_boxes {
  lassign $box x0 y0 x1 y1
  set halo_box [list [expr {max($x0 - $sram_halo, $core_x0)}] [expr {$y0 - $sram_halo}] \
    [expr {$x1 + $sram_halo}] [expr {$y1 + $sram_halo}]]
  lassign [lmap value $halo_box {expr {round($value * $dbu)}}] hx0 hy0 hx1 hy1
  odb::dbBlockage_create $block $hx0 $hy0 $hx1 $hy1
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  foreach layer_name $sram_blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $bx0 $by0 $bx1 $by1
  }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# the east mouth of each pin channel carries every wire between its srams
# and the logic beside them, so soft blockages keep global placement off it
set east_x0 [expr {$core_x0 + $sram_width + $sram_halo}]
foreach {name orientation offset} $stack box $sram_boxes {
  if {$orientation ne "MX"} {
    continue
  }
  set mouth [list [expr {[lindex $box 2] - $mouth_depth}] [lindex $box 3] \
    [expr {$east_x0 + $mouth_depth}] [expr {[lindex $box 3] + $sram_channel}]]
  lassign [lmap value $mouth {expr {round($value * $dbu)}}] mx0 my0 mx1 my1
  set blockage [odb::dbBlockage_create $block $mx0 $my0 $mx1 $my1]
  $blockage setSoft
}

# bands are fences: their members stay inside and all other cells outside.
# each is as large as its units need at the band utilization, first in
# its strip and then in the east column beside the stack; the store, the
# schedule and the vertical lifting take the rest of the strips, the
# channels and the east column between the bands
set south_area [unit_area $block $south_units]
set north_area [unit_area $block $north_units]
set east_width [expr {$core_x1 - $east_x0}]
set south_strip_top [expr {$core_y0 + $south_strip}]
set north_strip_bottom [expr {$stack_y1 + $sram_halo}]
set lane_share [expr {($lane_rows + 1.0) / $lane_rows}]
set south_need [expr {$south_area * $growth / $band_utilization}]
set north_need [expr {$north_area * $growth / $band_utilization}]
set south_band_top [expr {min($south_strip_top,
  $core_y0 + $row_height * ceil($south_need * $lane_share / $core_width / $row_height))}]
set north_band_bottom [expr {max($north_strip_bottom,
  $core_y1 - $row_height * ceil($north_need * $lane_share / $core_width / $row_height))}]
set south_rows [expr {ceil(max(0.0, $south_need - $core_width * $south_strip) * $lane_share / $east_width / $row_height)}]
set north_rows [expr {ceil(max(0.0, $north_need - $core_width * $north_strip) * $lane_share / $east_width / $row_height)}]
set south_top [expr {$south_strip_top + $south_rows * $row_height}]
set north_bottom [expr {$north_strip_bottom - $north_rows * $row_height}]
if {$south_top > $north_bottom} {
  puts [format "error: the bands need %.1f um of the east column, and %.1f um are there" \
    [expr {($south_rows + $north_rows) * $row_height}] [expr {$north_strip_bottom - $south_strip_top}]]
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
set south_boxes [lane_boxes $core_x0 $core_y0 $core_x1 $south_band_top $row_height $lane_rows]
set north_boxes [lane_boxes $core_x0 $north_band_bottom $core_x1 $core_y1 $row_height $lane_rows]
if {$south_rows > 0} {
  lappend south_boxes {*}[lane_boxes $east_x0 [expr {$south_strip_top + $row_height}] $core_x1 $south_top \
    $row_height $lane_rows]
}
if {$north_rows > 0} {
  lappend north_boxes {*}[lane_boxes $east_x0 $north_bottom $core_x1 [expr {$north_strip_bottom - $row_height}] \
    $row_height $lane_rows]
}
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
puts [format "unit area south %.0f north %.0f um2; strips %.1f and %.1f um, east column %.1f um wide, bands reach %.1f and %.1f um" \
  $south_area $north_area $south_strip $north_strip $east_width [expr {max($south_band_top, $south_top)}] \
  [expr {min($north_band_bottom, $north_bottom)}]]

# pins by interface
set die_centre [expr {$die_width / 2.0}]
set pin_step 4.0
set offset 0.0
foreach pin_name $centre_pins {
  place_pin -pin_name $pin_name -layer $pin_layer_vertical -location [list [expr {$die_centre + $offset}] 0] \
    -force_to_die_boundary
  set offset [expr {$offset + $pin_step}]
}
set side_range "[expr {$core_y0 + 10}]-[expr {$south_strip_top - 10}]"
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
  set blocked [expr {$blocked + ($x1 + $sram_halo - max($x0 - $sram_halo, $core_x0)) * ($y1 - $y0 + 2 * $sram_halo)}]
}
puts [format "utilization %.1f%% (cells %.0f um2, free core %.0f um2)" \
  [expr {100.0 * $cell_area / ($core_area - $blocked)}] $cell_area [expr {$core_area - $blocked}]]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
