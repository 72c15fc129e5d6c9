source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# every layer that the block uses is closed to the top except at the pins
set lef_file $::env(RESULTS_DIR)/abstract/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# TopMetal1 holds only the supply straps, which are pins, so its obstruction
# goes: the top lays its own straps exactly on them
set handle [open $lef_file]
set text [read $handle]
close $handle
set obs [string first "\n  OBS\n" $text]
set head [string range $text 0 $obs-1]
set tail [string range $text $obs end]
set cut [regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^\n]*\n)+} $tail "\n" tail]
set text $head$tail
if {$obs < 0 || $cut != 1} {
  puts "error: no TopMetal1 obstruction found in $lef_file"
  exit 1
}
set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
