# a constraint that matches nothing only warns in the timer, so the
# warnings of the read are collected and any one of them stops the stage
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
set sdc_faults [lsearch -all -inline -regexp [split $sdc_messages "\n"] {WARNING|ERROR}]

# a hardened block's tied inputs only warn that gates inside its model may
# switch as one, which leaves its arcs as they are
set sdc_faults [lsearch -all -inline -not $sdc_faults {*STA-3793*}]
if {[llength $sdc_faults] > 0} {
  puts [join $sdc_faults "\n"]
  puts "error: [llength $sdc_faults] faults in $::env(SDC_FILE)"
  exit 1
}
