source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
read_db $database
puts "clock tree of $database"
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clocks are propagated before the estimate, because the estimate leaves
# the nets of an ideal clock without wires.
set_propagated_clock [all_clocks]

# parasitics
# A routed database brings its extraction along (6_final.spef), so the
# tree is judged on real wires. Otherwise the clock wires are estimated
# on M6 and M7, where global routing puts them.
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

set insertion_limit 350
set skew_limit 80
set budget {trunk 130 branch 40 gate 35 local 110}
set failures 0

proc verdict {label value limit} {
  if {$value eq ""} {
    puts [format "%-44s %9s  limit %4d  FAIL" $label missing $limit]
    incr ::failures
    return
  }
  set pass [expr {$value <= $limit}]
  puts [format "%-44s %9.1f  limit %4d  %s" $label $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr ::failures }
}

# arrival of a clock edge at a pin in ps, by corner
# A tree pin is reached by one path per corner, so the worst path at the
# pin is also the arrival on the way to any sink below it.
proc arrivals {pin clock edge side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner] || [tcl::mathfunc::$side $time [dict get $found $corner]] != [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
    $paths finish
  }
  return $found
}

proc active_edge {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[regexp {^S?DFFL} $cell] ? "fall" : "rise"}]
}

# part of the plan that a tree cell belongs to
proc part_of {instance} {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {[string match clk_trunk_* $name]} { return trunk }
  if {[string match clk_tap_* $name]} { return branch }
  if {[string match ICG* $cell] || [string match clk_free_* $name]} { return gate }
  return local
}

set slow [lindex $::env(CORNERS) 0]

foreach clock {clk reg_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    verdict "$clock defined" "" 0
    continue
  }

  # register and macro clock pins
  set macros {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$instance getName]] -filter "direction == input"] {
      if {[dict size [arrivals $pin $clock rise max]]} { lappend macros $pin }
    }
  }
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {$pin ni $macros} { lappend registers $pin }
  }
  if {[llength $registers] == 0} {
    verdict "$clock registers" "" 0
    continue
  }

  # latest and earliest arrival at every corner
  set late {}
  set early {}
  set latest_pin {}
  foreach pin $registers {
    set edge [active_edge $pin]
    dict for {corner time} [arrivals $pin $clock $edge max] {
      if {![dict exists $late $corner] || $time > [dict get $late $corner]} {
        dict set late $corner $time
        dict set latest_pin $corner $pin
      }
      if {![dict exists $early $corner] || $time < [dict get $early $corner]} {
        dict set early $corner $time
      }
    }
  }
  set macro_late {}
  set macro_early {}
  foreach pin $macros {
    dict for {corner time} [arrivals $pin $clock rise max] {
      if {![dict exists $macro_late $corner] || $time > [dict get $macro_late $corner]} { dict set macro_late $corner $time }
      if {![dict exists $macro_early $corner] || $time < [dict get $macro_early $corner]} { dict set macro_early $corner $time }
    }
  }

  foreach corner $::env(CORNERS) {
    set reached 0
    foreach pin $registers {
      if {[dict exists [arrivals $pin $clock [active_edge $pin] max] $corner]} { incr reached }
    }
    if {$reached != [llength $registers]} {
      verdict "$clock $corner registers without arrival" [expr {[llength $registers] - $reached}] 0
    }
    set latest [expr {[dict exists $late $corner] ? [dict get $late $corner] : ""}]
    set earliest [expr {[dict exists $early $corner] ? [dict get $early $corner] : ""}]
    verdict "$clock $corner insertion latest" $latest $insertion_limit
    verdict "$clock $corner insertion earliest" $earliest $insertion_limit
    if {[llength $macros]} {
      verdict "$clock $corner macros latest ([llength $macros])" \
        [expr {[dict exists $macro_late $corner] ? [dict get $macro_late $corner] : ""}] $insertion_limit
      verdict "$clock $corner macros earliest" \
        [expr {[dict exists $macro_early $corner] ? [dict get $macro_early $corner] : ""}] $insertion_limit
    }
    verdict "$clock $corner skew ([llength $registers] registers)" \
      [expr {$latest ne "" && $earliest ne "" ? $latest - $earliest : ""}] $skew_limit
  }

  # budget split of the latest clk sink at the slow corner
  # Each cell on the path takes its own delay and the wire after it, and
  # the wire from the port goes to the trunk.
  if {$clock ne "clk"} continue
  if {![dict exists $latest_pin $slow]} {
    verdict "clk $slow budget" "" 0
    continue
  }
  set sink [dict get $latest_pin $slow]
  set edge [active_edge $sink]
  set iterator [[lindex [$sink vertices] 0] path_iterator $edge max]
  set pins {}
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp "^\\S+ $slow \\S+ clk " [$path tag]]} { set pins [$path pins] }
  }
  $iterator finish
  # Each part is also told as the cells' own delays and the wires' (the
  # step to a cell's output, and the step to the next cell's input); the
  # first step, from the port's driving cell to the first input, is the
  # port's.
  set parts {trunk 0 branch 0 gate 0 local 0}
  set cells $parts
  set wires $parts
  set port ""
  set part trunk
  set previous 0
  foreach pin [lrange [lreverse $pins] 1 end] {
    set time [dict get [arrivals $pin clk $edge max] $slow]
    set step [expr {$time - $previous}]
    set previous $time
    dict set parts $part [expr {[dict get $parts $part] + $step}]
    if {[get_property $pin direction] ne "input"} {
      dict set cells $part [expr {[dict get $cells $part] + $step}]
      continue
    }
    if {$port eq ""} {
      set port $step
    } else {
      dict set wires $part [expr {[dict get $wires $part] + $step}]
    }
    set part [part_of [get_cells -of_objects $pin]]
  }
  puts "latest clk sink at $slow: [get_full_name $sink]"
  foreach {part limit} $budget {
    set value [dict get $parts $part]
    if {$part ne "gate" && $value == 0} { set value "" }
    verdict "clk $slow $part" $value $limit
    puts [format "  %-42s cells %.1f, wires %.1f%s" $part [dict get $cells $part] [dict get $wires $part] \
      [expr {$part eq "trunk" ? [format ", port %.1f" $port] : ""}]]
  }
}

if {$failures} {
  puts "clock tree: $failures FAIL"
  exit 1
}
puts "clock tree: PASS"
