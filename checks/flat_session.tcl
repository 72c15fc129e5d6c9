set out $::env(FLAT_OUT)
file mkdir $out
set blocks $::env(FLAT_BLOCKS)

set stream [open $out/inputs.tsv w]
foreach name {FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_LIBS} {
  puts $stream "$name\t$::env($name)"
}
if {[llength $blocks]} {
  puts $stream "FLAT_BLOCK_SPEF\t$::env(FLAT_BLOCK_SPEF)"
}
close $stream

# netlists of every level, linked with their hierarchy
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_DESIGN)

# each file once, because OpenSTA adds a second read with -path to the first
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# the sdc counts port budgets from the mean register arrival only once the tree is marked as built
set ::clock_tree_built 1

# a constraint that matches nothing only warns, so any warning of the read stops the session.
# The sdc's arrival query also warns of missing parasitics, which the annotation report below covers.
sta::redirect_string_begin
read_sdc $::env(FLAT_SDC)
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}
set messages [sta::redirect_string_end]
set faults [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
set faults [lsearch -all -inline -not -regexp $faults $::env(FLAT_PARASITIC_MESSAGES)]
if {[llength $faults]} {
  puts [join $faults "\n"]
  puts "error: [llength $faults] faults in $::env(FLAT_SDC)"
  exit 1
}
set_propagated_clock [all_clocks]

# parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  puts "error: cannot read the parasitic annotation report"
  exit 1
}
set stream [open $out/parasitics.tsv w]
set kind none
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
    puts $stream "count\t$kind\t$count"
    continue
  }
  if {$line eq "" || $kind eq "none"} {
    continue
  }
  set driver [string map {\\ {}} $line]
  set object {}
  foreach name [list $line $driver] {
    if {![llength $object]} {
      set object [concat [get_ports -quiet $name] [get_pins -quiet $name]]
    }
  }
  if {![llength $object]} {
    puts $stream "driver\t$kind\t$driver\t?\t?"
    continue
  }

  # loads by the net, because a walk of the timing graph stops at resets and constants
  set net [get_nets -of_objects [lindex $object 0]]
  set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  puts $stream "driver\t$kind\t$driver\t[get_full_name $net]\t$loads"
}
close $stream

# slack, tns and failing endpoints
set stream [open $out/summary.tsv w]
foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  report_tns -$side -digits 4
  set text [sta::redirect_string_end]
  regexp {worst slack \S+ (\S+)} $text -> worst
  regexp {tns \S+ (\S+)} $text -> tns
  puts $stream "$side\t$worst\t$tns\t[sta::endpoint_violation_count $side]"
}
close $stream

# ten worst paths of each group
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 4 > $out/worst_$side.txt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/paths_$side.rpt
}

# paths at the partition boundaries
set stream [open $out/boundary.txt w]
proc boundary {label args} {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$args -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format summary -digits 4
    puts $::stream "class\t$label\t$side"
    puts $::stream [sta::redirect_string_end]
  }
}

if {[llength $blocks] == 0} {
  boundary inputs -from [all_inputs]
  boundary outputs -to [all_outputs]
}
foreach block $blocks {
  set inputs [get_pins $block/* -filter "direction == input"]
  set outputs [get_pins $block/* -filter "direction == output"]
  boundary "into $block" -through $inputs
  boundary "out of $block" -through $outputs
}
foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
  boundary "$west to $east" -through [get_pins $west/* -filter "direction == output"] \
    -through [get_pins $east/* -filter "direction == input"]
  boundary "$east to $west" -through [get_pins $east/* -filter "direction == output"] \
    -through [get_pins $west/* -filter "direction == input"]
}

# scan hand-overs, timed in shift only
if {$::env(FLAT_MODE) eq "shift"} {
  if {[llength $blocks] == 0} {
    boundary "scan from scan_in" -from [get_ports scan_in*]
    boundary "scan to scan_out" -to [get_ports scan_out*]
  } else {
    boundary "scan top to [lindex $blocks 0]" -through [get_pins [lindex $blocks 0]/scan_in*]
    foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
      boundary "scan $west to $east" -through [get_pins $west/scan_out*] -through [get_pins $east/scan_in*]
    }
    boundary "scan [lindex $blocks end] to top" -through [get_pins [lindex $blocks end]/scan_out*]
  }
}
close $stream

# clock arrivals, early and late, of each clock's rising source edge
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach {-> clock rise_early rise_late fall_early fall_late} \
    [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$rise_late ne "---"} {
      lappend found $clock $rise_early $rise_late
    } elseif {$fall_late ne "---"} {
      lappend found $clock $fall_early $fall_late
    }
  }
  return $found
}

set stream [open $out/clocks.tsv w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach {name early late} [arrivals $source] {
      if {$name eq [get_property $clock name]} {
        puts $stream "source\t$name\t[get_full_name $source]\t$early\t$late"
      }
    }
  }
}

set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches $pin 1
}
set macros {}
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set kind sram
    lappend macros $pin
  } elseif {[dict exists $latches $pin]} {
    set kind latch
  } else {
    set kind flop
  }
  foreach {name early late} [arrivals $pin] {
    puts $stream "sink\t$name\t[get_full_name $pin]\t$kind\t$early\t$late"
  }
}

# each partition's clock pin, taken at the cells that the pin drives inside
foreach block $blocks {
  set port [get_pins $block/core_clk]
  foreach pin [get_fanout -from $port -pin_levels 1] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    foreach {name early late} [arrivals $pin] {
      puts $stream "block_pin\t$name\t[get_full_name $port]\t[get_full_name $pin]\t$early\t$late"
    }
  }
}

# registers that exchange data with each sram
foreach pin $macros {
  set instance [get_property $pin instance]
  set inputs {}
  set outputs {}
  foreach other [get_pins -of_objects $instance] {
    if {[get_property $other is_clock] || [get_property $other is_register_clock]} {
      continue
    }
    if {[get_property $other direction] eq "input"} {
      lappend inputs $other
    } elseif {[get_property $other direction] eq "output"} {
      lappend outputs $other
    }
  }
  set neighbours {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $start is_port] && [get_property $start is_register_clock]} {
        dict set neighbours [get_full_name $start] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only] {
      if {[get_property $end is_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_property $end instance] -filter "is_register_clock == 1"] {
        dict set neighbours [get_full_name $clock_pin] 1
      }
    }
  }
  set name [get_full_name $pin]
  foreach neighbour [dict keys $neighbours] {
    if {$neighbour ne $name} {
      puts $stream "neighbour\t$name\t$neighbour"
    }
  }
}
close $stream

set stream [open $out/done w]
puts $stream "$::env(FLAT_DESIGN) $::env(FLAT_MODE) $::env(FLAT_CORNER) $blocks"
close $stream
