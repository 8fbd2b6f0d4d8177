source $::env(SCRIPTS_DIR)/util.tcl

# Route repair: the last ECO round, on the routed and filled database.
#
# The detailed router can end with no violation of its own count and still
# leave a marker that its checker finds when run afresh on the finished
# database: run15 left one Corner Spacing marker on M2, where a signal
# net's end-of-route patch came within 19.7 nm (rule: 20 nm) of a via
# enclosure on a fixed clock trunk wire (runs/run15.rst, Routing). This
# stage runs the router's checker over the die, keeps the markers that
# stand on three different checker grids, and reroutes each signal net that
# a kept marker names, with a routing obstruction over the marker's gap
# while it does, so that the new route keeps its spacing there. Fixed
# (pre-routed) nets are never rerouted. The sign-off's routing check
# remains the judge; this stage only finds what to repair.

set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
set folder $::env(REPAIR_DIR)
# Height of the strips the checker runs over, in um. The checker's memory
# grows with the area it holds: over the whole die it went past 48 GB.
set strip_um [expr {[info exists ::env(REPAIR_STRIP_UM)] ? $::env(REPAIR_STRIP_UM) : 48}]
set margin_um 2.0

if {![file exists $input]} {
  error "route_repair: missing database $input"
}
file mkdir $folder
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# checker
source $::env(FLOW_DIR)/drc_markers.tcl

proc marker_key {marker} {
  return [list [dict get $marker type] [dict get $marker layer] {*}[dict get $marker box]]
}

# Checks the die strip by strip. A strip's box reaches margin_um beyond
# the strip, and only markers whose centre lies in the strip are kept, so
# the box's own edges add none. With a list of height ranges (dbu), only
# the strips that overlap one of them are checked.
proc check_die {tag {near {}}} {
  set markers {}
  set x0 [$::die xMin]
  set x1 [$::die xMax]
  set step [expr {int($::strip_um * $::dbu)}]
  set margin [expr {int($::margin_um * $::dbu)}]
  set index 0
  for {set y [$::die yMin]} {$y < [$::die yMax]} {incr y $step} {
    set top [expr {min($y + $step, [$::die yMax])}]
    if {[llength $near]} {
      set wanted 0
      foreach range $near {
        if {[lindex $range 0] < $top && [lindex $range 1] >= $y} {
          set wanted 1
        }
      }
      if {!$wanted} {
        incr index
        continue
      }
    }
    set file $::folder/${tag}_$index.rpt
    file delete $file
    drt::check_drc -box [list $x0 [expr {max($y - $margin, [$::die yMin])}] $x1 [expr {min($top + $margin, [$::die yMax])}]] \
      -output_file $file
    if {![file exists $file]} {
      error "route_repair: the checker wrote no report for strip $index ($tag)"
    }
    foreach marker [read_markers $file] {
      lassign [dict get $marker box] mx0 my0 mx1 my1
      set centre [expr {($my0 + $my1) / 2.0 * $::dbu}]
      if {$centre >= $y && ($centre < $top || $top == [$::die yMax])} {
        dict set markers [marker_key $marker] $marker
      }
    }
    incr index
  }
  puts "route_repair $tag: [dict size $markers] markers"
  return $markers
}

# The checker's workers follow the gcell grid, and it reports false markers
# along their edges. A real marker stands on any grid, so the die is
# checked on the routing grid and on two more whose steps share no factor
# with it or with each other (their lines meet only beyond the die), and
# only markers found on all three are repaired. On two grids of steps
# 570 and 513 dbu, whose lines meet every 5.13 um, 8 markers stood on both
# where sign-off's check found 1.
set grid [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set step_x [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
set step_y [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
# the first step from start on that shares no factor with any of others
proc coprime_step {start others} {
  for {set step $start} {1} {incr step} {
    set free 1
    foreach other $others {
      if {[gcd $step $other] != 1} {
        set free 0
      }
    }
    if {$free} {
      return $step
    }
  }
}
set steps_x [list $step_x]
set steps_y [list $step_y]
foreach ratio {1.18 1.4} {
  lappend steps_x [coprime_step [expr {int($step_x * $ratio)}] $steps_x]
  lappend steps_y [coprime_step [expr {int($step_y * $ratio)}] $steps_y]
}
puts "route_repair: checker grids of [join $steps_x {, }] by [join $steps_y {, }] dbu"

proc set_grid {step_x step_y} {
  $::grid resetGrid
  $::grid addGridPatternX [lindex $::lines_x 0] [expr {int(ceil(double([$::die xMax] - [lindex $::lines_x 0]) / $step_x))}] $step_x
  $::grid addGridPatternY [lindex $::lines_y 0] [expr {int(ceil(double([$::die yMax] - [lindex $::lines_y 0]) / $step_y))}] $step_y
}

proc confirmed_markers {tag {near {}}} {
  set kept {}
  foreach step_x $::steps_x step_y $::steps_y index {1 2 3} {
    set_grid $step_x $step_y
    set found [check_die ${tag}_grid$index $near]
    if {$index == 1} {
      set kept $found
    } else {
      dict for {key marker} $kept {
        if {![dict exists $found $key]} {
          dict unset kept $key
        }
      }
    }
  }
  # the routing grid as it was
  $::grid resetGrid
  $::grid addGridPatternX [lindex $::lines_x 0] [llength $::lines_x] $::step_x
  $::grid addGridPatternY [lindex $::lines_y 0] [llength $::lines_y] $::step_y
  set out [open $::folder/${tag}_markers.rpt w]
  dict for {key marker} $kept {
    puts $out "[dict get $marker type] [dict get $marker layer] [dict get $marker box] [dict get $marker srcs]"
  }
  close $out
  puts "route_repair $tag: [dict size $kept] markers on all three grids"
  return $kept
}

set before [confirmed_markers before]
if {![dict size $before]} {
  file mkdir [file dirname $output]
  file copy -force $input $output
  puts "route_repair: nothing to repair"
  exit
}

# nets to reroute
# Each signal net that a marker names is rerouted; supply and fixed nets
# stay. A marker that names no such net cannot be repaired here, and fails
# the stage.
set nets {}
set blockages {}
dict for {key marker} $before {
  set named {}
  foreach word [dict get $marker srcs] {
    if {[regexp {^net:(.+)$} $word -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWireType] ne "FIXED" && ![$net isSpecial]} {
        dict set named $name $net
      }
    }
  }
  if {![dict size $named]} {
    error "route_repair: marker [dict get $marker type] on [dict get $marker layer] at [dict get $marker box] names no signal net to reroute"
  }
  set nets [dict merge $nets $named]
  # The obstruction covers the marker's gap, grown to the layer's width so
  # that the router reads it as metal.
  set layer [$tech findLayer [dict get $marker layer]]
  set half [expr {[$layer getWidth] / 2}]
  lassign [lmap value [dict get $marker box] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  lappend blockages [odb::dbObstruction_create $block $layer \
    [expr {min($x0, $cx - $half)}] [expr {min($y0, $cy - $half)}] [expr {max($x1, $cx + $half)}] [expr {max($y1, $cy + $half)}]]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair: rerouting [dict size $nets] nets under [llength $blockages] obstructions: [join [dict keys $nets]]"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args -output_drc $folder/route_drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {![design_is_routed]} {
  error "route_repair: the reroute left unrouted nets"
}

# The reroute changes only the named nets, so the strips that the cells on
# those nets span, with 5 um around them, are checked again.
set ranges {}
dict for {name net} $nets {
  set low [$die yMax]
  set high [$die yMin]
  foreach pin [$net getITerms] {
    set box [[$pin getInst] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  foreach pin [$net getBTerms] {
    set box [$pin getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  lappend ranges [list [expr {$low - 5 * $dbu}] [expr {$high + 5 * $dbu}]]
}
set after [confirmed_markers after $ranges]
set left 0
dict for {key marker} $before {
  if {[dict exists $after $key]} {
    puts "route_repair: marker left: $key"
    incr left
  }
}
puts "route_repair: [dict size $before] markers before, [dict size $after] after ($left at the same place)"
file mkdir [file dirname $output]
log_cmd write_db $output
if {[dict size $after]} {
  error "route_repair: [dict size $after] markers after the reroute ($folder/after_markers.rpt)"
}

# slack as routed, functional constraints
# Extraction drops the router's patches, so it follows the database write.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $folder/extracted.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $folder/extracted.spef
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0]
    set slack [expr {$path_end eq "" ? "INF" : [format %.1f [expr {[$path_end slack] * 1e12}]]}]
    puts "route_repair func $corner $delay: $slack ps"
  }
}
file delete $folder/extracted.spef
