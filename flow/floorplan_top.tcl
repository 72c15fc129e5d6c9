source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)

read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set partition [$db findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set fifo [$db findMaster $fifo_master]
set fifo_width [expr {[$fifo getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo getHeight] / double($dbu)}]

# outline: strips and the partition row set the height, the aspect the width
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set die_height [expr {$row_height * ceil((2 * $core_margin_y + $south_strip + $partition_height + $north_strip) / $row_height)}]
set die_width [expr {max($least_width, $aspect_ratio * $die_height, $row_width + 2 * $core_margin_x)}]
set die_width [expr {$site_width * ceil($die_width / $site_width)}]
puts [format "outline %.2f x %.2f um" $die_width $die_height]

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
set centre [expr {$die_width / 2.0}]

proc to_dbu {values} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $values {expr {round($value * $dbu)}}]
}

# partitions in a row, west to east
set row_x0 [expr {$site_width * round(($centre - $row_width / 2.0) / $site_width)}]
set row_y0 [expr {$core_y0 + $row_height * round($south_strip / $row_height)}]
set row_y1 [expr {$row_y0 + $partition_height}]
set x $row_x0
set partition_centres {}
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $row_y0] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend partition_centres [expr {$x + $partition_width / 2.0}]
  set x [expr {$x + $partition_width + $partition_channel}]
}
set row_x1 [expr {$x - $partition_channel}]

# the row, its channels and the sides beside it carry no cells, so their rows go
set closed_y0 [expr {round(($row_y0 - $partition_halo) * $dbu)}]
set closed_y1 [expr {round(($row_y1 + $partition_halo) * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y + [[$row getSite] getHeight] > $closed_y0 && $y < $closed_y1} {
    odb::dbRow_destroy $row
  }
}

# output fifos flush with the north edge, each centred over its partition,
# pins down towards the channel above the partition
set fifo_y [expr {$core_y1 - $fifo_height}]
set fifo_boxes {}
foreach name $fifos partition_centre $partition_centres {
  set inst [lindex [get_cells -hierarchical -filter "ref_name == $fifo_master" $name/*] 0]
  set inst_name [get_full_name $inst]
  set fifo_x [expr {$site_width * round(($partition_centre - $fifo_width / 2.0) / $site_width)}]
  place_macro -macro_name $inst_name -location [list $fifo_x $fifo_y] -orientation R0 -exact
  [$block findInst $inst_name] setPlacementStatus FIRM
  lappend fifo_boxes [list $fifo_x $fifo_y [expr {$fifo_x + $fifo_width}] [expr {$fifo_y + $fifo_height}]]
}
foreach box $fifo_boxes {
  lassign $box x0 y0 x1 y1
  lassign [to_dbu [list [expr {$x0 - $fifo_halo}] [expr {$y0 - $fifo_halo}] [expr {$x1 + $fifo_halo}] \
    [expr {min($y1 + $fifo_halo, $core_y1)}]]] hx0 hy0 hx1 hy1
  odb::dbBlockage_create $block $hx0 $hy0 $hx1 $hy1
  lassign [to_dbu $box] fx0 fy0 fx1 fy1
  foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $fx0 $fy0 $fx1 $fy1
  }
}
cut_rows -halo_width_x $fifo_halo -halo_width_y $fifo_halo

# each net between neighbouring partitions gets one fixed buffer in the top
# full row below its channel, and no other. an edge port is too weak for its
# neighbour's input, and a buffer that repair puts in a channel, which has no
# rows, is legalized far away
set partition_y0 [expr {round($row_y0 * $dbu)}]
set buffer_width [[$db findMaster $channel_buffer] getWidth]
set channel_buffers 0
foreach west_name [lrange $partitions 0 end-1] east_name [lrange $partitions 1 end] {
  set west [$block findInst $west_name]
  set east [$block findInst $east_name]
  set nets {}
  foreach iterm [$east getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match $channel_ports [[$iterm getMTerm] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  set channel_centre [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  set x0 [expr {$channel_centre - [llength $nets] * $buffer_width / 2}]
  set x1 [expr {$x0 + [llength $nets] * $buffer_width}]
  set buffer_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $partition_y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1 &&
        ($buffer_row eq "" || [$box yMin] > [[$buffer_row getBBox] yMin])} {
      set buffer_row $row
    }
  }
  set row_box [$buffer_row getBBox]
  set x [expr {$x0 - ($x0 - [$row_box xMin]) % [[$buffer_row getSite] getWidth]}]
  foreach net $nets {
    set buffer [insert_buffer -buffer_cell $channel_buffer -net [$net getName] \
      -buffer_name channel_buffer -net_name channel_net]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [$buffer_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    set x [expr {$x + $buffer_width}]
    incr channel_buffers
  }
}
puts "buffers between partitions: $channel_buffers"

proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [to_dbu $box] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  set unmatched $patterns
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        set unmatched [lsearch -all -inline -exact -not $unmatched $pattern]
        break
      }
    }
  }
  puts "fence $name: $members cells"

  # a unit renamed in the rtl would otherwise float free
  if {[llength $unmatched] > 0} {
    puts "error: fence $name: no cell matches $unmatched"
    exit 1
  }
}

# the video side is fenced between the two middle fifos
set gap_x0 [expr {[lindex $fifo_boxes 1 2] + $fifo_halo}]
set gap_x1 [expr {[lindex $fifo_boxes 2 0] - $fifo_halo}]
fence video [list $gap_x0 [expr {$row_y1 + $partition_halo}] $gap_x1 $core_y1] $video_units

# the front end is fenced into the south strip. unfenced, the global placer
# leaves some of the parser over the partition row, and legalization splits it
# between the strips. the rows above the fence are left free for the port
# buffers and the repair buffers, which belong to no unit
set lane_y0 [expr {$row_y0 - $partition_halo - $row_height * $south_lane_rows}]
fence front [list $core_x0 $core_y0 $core_x1 $lane_y0] $front_units

# pins at the middle of the south edge and in the video gap on the north edge
set placed_ports {}
foreach {edge patterns from to} [list bottom $south_centre_pins [expr {$centre - 300}] [expr {$centre + 300}] \
    top $north_centre_pins $gap_x0 $gap_x1] {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  lappend placed_ports {*}$ports
  set_io_pin_constraint -pin_names $ports -region "$edge:$from-$to"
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

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
