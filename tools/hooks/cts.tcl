# skew bound, which the router would otherwise spend on timing
lappend cts_options -max_skew 0.25

# a level whose gates take their clock upstream after the tree is built asks
# the builder to ignore the time behind them
if {[info exists centred_clock_gates]} {
  lappend cts_options -no_insertion_delay
}
