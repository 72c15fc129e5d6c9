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

# sram stack
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_gap [expr {2 * $sram_halo}]
set stack_height [expr {4 * $sram_height + 2 * $sram_channel + $pair_gap}]
set sram_blocked [expr {4 * ($sram_width + $sram_halo) * ($sram_height + 2 * $sram_halo)}]

# outline: the smallest die of the given aspect at which the grown cell
# area meets the target utilization of the core less the srams and halos
set needed [expr {$cell_area * $growth / $target_utilization + $sram_blocked}]
set die_width [expr {$width_step * (2 * ceil(($least_width / $width_step - 1) / 2.0) + 1)}]
while {1} {
  set die_height [expr {$row_height * ceil($aspect_ratio * $die_width / $row_height)}]
  set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
  if {$core_area >= $needed} {
    break
  }
  set die_width [expr {$die_width + 2 * $width_step}]
}
puts [format "outline %.2f x %.2f um for %.0f um2 of cells" $die_width $die_height $cell_area]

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

set south_area [unit_area $block $south_units]
set north_area [unit_area $block $north_units]

# each band is as tall as its units need at the band utilization, and the
# rows left over are shared out evenly beside the stack
set core_width [expr {$core_x1 - $core_x0}]
set free_height [expr {$core_y1 - $core_y0 - $stack_height - 2 * $sram_halo}]
set south_height [expr {$row_height * ceil($south_area * $growth / $band_utilization / $core_width / $row_height)}]
set north_height [expr {$row_height * ceil($north_area * $growth / $band_utilization / $core_width / $row_height)}]
set spare_height [expr {$free_height - $south_height - $north_height}]
if {$spare_height < 0} {
  puts [format "error: the bands need %.1f um beside the stack, and %.1f um are left" \
    [expr {$south_height + $north_height}] $free_height]
  exit 1
}
set stack_y0 [expr {$core_y0 + $south_height + $sram_halo + $row_height * round($spare_height / 2.0 / $row_height)}]

set y $stack_y0
set sram_boxes {}
foreach {name orientation} $sram_stack {
  set inst [lindex [get_cells -hierarchical -filter "ref_name == $sram_master" $name/*] 0]
  set inst_name [get_full_name $inst]
  place_macro -macro_name $inst_name -location [list $core_x0 $y] -orientation $orientation -exact
  [$block findInst $inst_name] setPlacementStatus FIRM
  lappend sram_boxes [list $core_x0 $y [expr {$core_x0 + $sram_width}] [expr {$y + $sram_height}]]
  if {$orientation eq "MX"} {
    set y [expr {$y + $sram_height + $sram_channel}]
  } else {
    set y [expr {$y + $sram_height + $pair_gap}]
  }
}
set stack_y1 [expr {$y - $pair_gap}]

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

# the east mouths of the two channels carry every wire between those srams
# and the logic beside them, so soft blockages keep global placement off them
foreach {lower upper} $sram_boxes {
  set mouth [list [expr {[lindex $lower 2] - $mouth_depth}] [lindex $lower 3] \
    [expr {[lindex $lower 2] + $sram_halo + $mouth_depth}] [lindex $upper 1]]
  lassign [lmap value $mouth {expr {round($value * $dbu)}}] mx0 my0 mx1 my1
  set blockage [odb::dbBlockage_create $block $mx0 $my0 $mx1 $my1]
  $blockage setSoft
}

# bands are fences: their members stay inside and all other cells outside,
# so the store, the schedule and the vertical lifting share the channels and
# the east column beside the stack
set south_band [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_height}]]
set north_band [list $core_x0 [expr {$core_y1 - $north_height}] $core_x1 $core_y1]
foreach {band_name box patterns} [list south $south_band $south_units north $north_band $north_units] {
  set region [odb::dbRegion_create $block $band_name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  odb::dbBox_create $region $bx0 $by0 $bx1 $by1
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
  puts [format "band %-6s %8.1f x %7.1f um, %6d cells" $band_name \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] $members]
}
puts [format "unit area south %.0f north %.0f um2, spare height %.1f um" $south_area $north_area $spare_height]

# pins by interface
set die_centre [expr {$die_width / 2.0}]
set pin_step 4.0
set offset 0.0
foreach pin_name $centre_pins {
  place_pin -pin_name $pin_name -layer $pin_layer_vertical -location [list [expr {$die_centre + $offset}] 0] \
    -force_to_die_boundary
  set offset [expr {$offset + $pin_step}]
}
set side_range "[expr {$core_y0 + 10}]-[expr {$stack_y0 - $sram_halo - 10}]"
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
