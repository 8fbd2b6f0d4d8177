# Test of flow/drc_markers.tcl: a report in the checker's form is read
# marker by marker, and a report with a line of another form, or a marker
# cut short, is an error. Run: tclsh tests/cases/drc_markers_test.tcl
source [file join [file dirname [info script]] .. .. flow drc_markers.tcl]
set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] drc_markers_test_[pid]]
file mkdir $folder
set failures 0
proc expect {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $name"
  } else {
    puts "FAIL $name"
    incr ::failures
  }
}
proc report {name text} {
  set file $::folder/$name.rpt
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  return $file
}

# the form of run15's marker
set good [report good "violation type: Corner Spacing
\tsrcs: net:_003513_ net:clk_free_5_13_net
\tbbox = (56.7590, 277.9920) - (56.7670, 278.0100) on Layer M2
violation type: Min Width
\tsrcs: net:_027732_
\tbbox = (39.9100, 354.1140) - (39.9190, 354.1320) on Layer M2
"]
set markers [read_markers $good]
expect "two markers read" {[llength $markers] == 2}
set first [lindex $markers 0]
expect "type" {[dict get $first type] eq "Corner Spacing"}
expect "sources" {[dict get $first srcs] eq "net:_003513_ net:clk_free_5_13_net"}
expect "layer" {[dict get $first layer] eq "M2"}
expect "box" {[dict get $first box] eq {56.7590 277.9920 56.7670 278.0100}}
expect "empty report" {[llength [read_markers [report empty ""]]] == 0}

# damaged reports
foreach {name text} {
  other_line "violation type: Corner Spacing\n\tsrcs: net:a\n\tbox: 1 2 3 4 on M2\n"
  stray_line "violation type: Short\n\tsrcs: net:a\n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer M2\nTotal 1 violations\n"
  cut_short "violation type: Corner Spacing\n\tsrcs: net:a\n"
  no_type "\tsrcs: net:a\n\tbbox = (1.0, 2.0) - (3.0, 4.0) on Layer M2\n"
} {
  expect "$name is an error" {[catch {read_markers [report $name [subst -nocommands -novariables $text]]}]}
}
file delete -force $folder
if {$failures} {
  puts "drc_markers_test: $failures failed"
  exit 1
}
puts "drc_markers_test: all passed"
