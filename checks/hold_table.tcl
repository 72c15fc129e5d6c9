source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(LAYOUT_DEF)

# the parasitics are read again after the constraints, because the port
# budgets ask for clock arrivals and the timer then keeps its reduced loads
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# a constraint that matches nothing only warns, so any warning of the read stops the
# session, except the timer's notes on the partition views' tied pins, which the
# arrival query of the port budgets brings out during the read
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
set faults [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
if {$::env(TIMER_NOTES) ne ""} {
  set faults [lsearch -all -inline -not -regexp $faults $::env(TIMER_NOTES)]
}
if {[llength $faults] > 0} {
  puts [join $faults "\n"]
  puts "error: [llength $faults] faults in $::env(SDC_FILE)"
  exit 1
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# every driver whose net has a wire must have parasitics, or the slacks mean little
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
  puts "error: no parasitic annotation report"
  exit 1
}
set block [ord::get_db_block]
set bare 0
foreach driver [split [string trim $listed] "\n"] {
  set driver [string trim $driver]
  set term [$block findBTerm $driver]
  if {$term eq "NULL"} {
    set term [$block findITerm $driver]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] ne "NULL"} {
    puts "error: no parasitics for $driver"
    incr bare
  } else {
    puts "note: $driver drives a net without wires, so it has no parasitics"
  }
}
if {$bare > 0 || $partial > 0} {
  puts "error: $bare drivers without parasitics and $partial partly annotated in $::env(SPEF_FILE)"
  exit 1
}

proc name {object} {
  if {$object eq "NULL" || $object eq ""} {
    return "-"
  }
  sta::get_full_name $object
}

proc master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [$pin instance] ref_name
}

proc pin_port {pin} {
  if {[$pin is_top_level_port]} {
    return [name $pin]
  }
  get_property $pin lib_pin_name
}

proc instance {pin} {
  if {[$pin is_top_level_port]} {
    return "-"
  }
  name [$pin instance]
}

set out [open $::env(PATHS_FILE) w]
puts $out "mode\t$::env(MODE)\ncorner\t$corner"

# worst hold path of every endpoint
proc write_path {out kind end} {
  set start [get_property $end startpoint]
  puts $out [join [list $kind [$end check_role] [format %.4f [expr {[$end slack] * 1e9}]] \
    [name [$end pin]] [instance [$end pin]] [master [$end pin]] [pin_port [$end pin]] \
    [name $start] [instance $start] [master $start] [expr {[$start is_top_level_port] ? 1 : 0}] \
    [name [get_property $end startpoint_clock]] [name [get_property $end endpoint_clock]]] "\t"]
}
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
foreach end $ends {
  write_path $out path $end
}
puts "[llength $ends] endpoints"

# between two clocks the worst path of an endpoint may start in its own clock,
# so each ordered pair of clocks is searched as well
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    foreach end [find_timing_paths -path_delay min -from $launch -to $capture -group_path_count 1] {
      write_path $out pair $end
    }
  }
}

# clock of every register, so that shift paths can be classed by the
# functional domains of their start and end
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    puts $out "register\t[instance $pin]\t[name $clock]"
  }
}

# loads of every buffer and delay cell, so that the area of the hold cells can be
# put to the class of the pins that they serve
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    continue
  }
  set loads {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    foreach port [[$term getNet] getBTerms] {
      lappend loads [$port getName]
    }
  }
  puts $out "loads\t[$inst getName]\t[join $loads " "]"
}
puts $out "end"
close $out
