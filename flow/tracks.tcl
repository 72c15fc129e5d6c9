# routing tracks from the kit's own table, which matches the cell grid
set track_file [open $::env(TRACKS_INFO)]
set tracks [dict create]
foreach line [split [read $track_file] "\n"] {
  if {[llength $line] != 4} {
    continue
  }
  lassign $line layer axis offset pitch
  dict set tracks $layer $axis [list $offset $pitch]
}
close $track_file

dict for {layer axes} $tracks {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    continue
  }
  lassign [dict get $axes X] x_offset x_pitch
  lassign [dict get $axes Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
