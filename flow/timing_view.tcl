source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(RC_FILE)

# a routed block is timed on its own tree and extracted wires, which the
# top then sees as the insertion delay of the clock pin
if {$::env(ABSTRACT_SOURCE) eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_OPTIONS)
} else {
  read_sdc $::env(VIEW_SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$corner \
  $::env(RESULTS_DIR)/abstract/$::env(DESIGN)_$corner.lib

# register arrivals from the clock pin, against which the top balances its
# own registers; the view's clock tree paths give only the two extremes
if {$::env(ABSTRACT_SOURCE) eq "final"} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "error: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set total [tcl::mathop::+ {*}$arrivals]
  set handle [open $::env(RESULTS_DIR)/abstract/$::env(DESIGN)_${corner}_clock.txt w]
  puts $handle [format "core_clk registers %d min %.3f mean %.3f max %.3f" $count \
    [lindex $arrivals 0] [expr {$total / $count}] [lindex $arrivals end]]
  close $handle
}
