source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $database
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of {name} {
  if {[regexp {^((g_lane\[[0-9]+\]\.)?u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# worst paths
# The worst path to each of the worst endpoints, with the units that it
# starts and ends in and its cells by kind, then the violating endpoints
# counted by those units. Gates that synthesis made keep no unit name.
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 40}]
set lines {}
set groups {}
set violating 0
# data path pins from the launching register or port to the endpoint
proc data_pins {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  while {[llength $pins] > 1 && [sta::is_clock [lindex $pins 0]]} {
    set pins [lrange $pins 1 end]
  }
  return $pins
}

foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  incr violating
  set pins [data_pins $path_end]
  dict incr groups "[unit_of [get_full_name [lindex $pins 0]]] -> [unit_of [get_full_name [lindex $pins end]]]"
}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set pins [data_pins $path_end]
  set units [list [unit_of [get_full_name [lindex $pins 0]]]]
  if {[unit_of [get_full_name [lindex $pins end]]] ne [lindex $units 0]} {
    lappend units [unit_of [get_full_name [lindex $pins end]]]
  }
  set cells {}
  set depth 0
  foreach pin $pins {
    set instance [get_cells -quiet -of_objects $pin]
    if {[llength $instance] && [get_property $pin direction] eq "output"} {
      regsub {x[0-9p]+f?(DC)?_ASAP7_75t_[A-Z]+$} [get_property $instance ref_name] {} family
      dict incr cells $family
      incr depth
    }
  }
  set mix {}
  foreach {family number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
    lappend mix "$family $number"
  }
  lappend lines [format "%8.1f  %3d  %s\n          %s -> %s\n          cells: %s" \
    [expr {[$path_end slack] * 1e12}] $depth [join $units " > "] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [join [lrange $mix 0 5] ", "]]
}

set report [list "setup paths of $database" "" "slack_ps  cells  units" ]
lappend report {*}$lines "" "violating endpoints by start and end unit ($violating in all)"
foreach {pair number} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  lappend report [format "%6d  %s" $number $pair]
}
set handle [open $::env(REPORTS_DIR)/worst_paths.txt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
