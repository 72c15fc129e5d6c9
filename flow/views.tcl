source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(VIEW_DB)
set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
set block [ord::get_db_block]

if {$::env(VIEW_STEP) eq "layout"} {
  # abstract
  set lef_file $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # TopMetal1 carries the supply straps, which are pins, and at the top a few
  # signal wires; its obstruction over the whole block is replaced by those
  # wires alone, so that the chip's TopVia2 can land on every strap
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend wires [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set rects ""
  foreach box $wires {
    append rects "     RECT [join [lmap value $box {format %.3f [expr {$value / $dbu}]}]] ;\n"
  }
  if {$rects ne ""} {
    set rects "    LAYER TopMetal1 ;\n$rects"
  }

  # the supply pins are the whole straps, because at the top the pins that the
  # layout declares cover only the ends of the wide straps over the partitions
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          append straps "        RECT [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {format %.3f [expr {$value / $dbu}]}]] ;\n"
        }
      }
    }
    set name [$net getName]
    set pattern "(\n  PIN $name\n.*?\n    PORT\n).*?(\n    END\n  END $name\n)"
    if {$straps eq "" || ![regsub $pattern $text "\\1      LAYER TopMetal1 ;\n[string trimright $straps]\\2" text]} {
      puts "error: no TopMetal1 straps or no pin for $name in $lef_file"
      exit 1
    }
  }

  set obs [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obs-1]
  set tail [string range $text $obs end]
  set cut [regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^\n]*\n)+} $tail "\n$rects" tail]
  if {$obs < 0 || $cut != 1} {
    puts "error: no TopMetal1 obstruction found in $lef_file"
    exit 1
  }
  set handle [open $lef_file w]
  puts -nonewline $handle $head$tail
  close $handle
  puts "abstract: [llength $wires] signal shapes kept on TopMetal1"

  # netlists; cells with supply pins only have no devices for LVS to match
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 && [$master getType] ne "BLOCK"} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
  exit 0
}

# one corner a session, with that corner's Liberty alone
set corner $::env(CORNER)
source $::env(RC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef

# the view is timed on the built tree, so that the clock pins carry its
# insertion; the parasitics are read before the constraints, whose port
# budgets ask for clock arrivals, and again after them
set ::clock_tree_built 1
read_spef $out/${design}_$corner.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
