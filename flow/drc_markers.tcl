# Markers of the detailed router's checker (drt::check_drc -output_file),
# for flow/route_repair.tcl. A marker reads
#   violation type: T
#     srcs: net:A net:B ...
#     bbox = (x0, y0) - (x1, y1) on Layer L
# and any other line is an error, so a report that changes form stops the
# stage instead of reading as clean. Tested by tests/cases/drc_markers_test.tcl.
proc read_markers {file} {
  set markers {}
  set marker {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[dict size $marker]} {
        close $in
        error "drc_markers: marker without a bbox in $file before: $line"
      }
      set marker [dict create type $type srcs {}]
    } elseif {[regexp {^srcs:(.*)$} $line -> srcs] && [dict size $marker]} {
      dict set marker srcs [string trim $srcs]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer] && [dict size $marker]} {
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      close $in
      error "drc_markers: unread line in $file: $line"
    }
  }
  close $in
  if {[dict size $marker]} {
    error "drc_markers: marker without a bbox at the end of $file"
  }
  return $markers
}
