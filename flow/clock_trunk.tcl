source $::env(FLOW_DIR)/clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDefUnits]
set die [$block getDieArea]
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set free_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set delay_buffer BUFx4_ASAP7_75t_SL
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

# clock root and centre line
set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set root_net [$port getNet]
set centre [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set bottom [[$port getBBox] yMax]
set height [expr {[$die yMax] - [$die yMin]}]
set width [expr {[$die xMax] - [$die xMin]}]

# bands
# The trunk splits in two at every level until a band is no taller than
# half the die width (5% over is let pass), so every tap is the same wire
# length from the port.
set levels 0
while {$height / (1 << $levels) > 1.05 * $width / 2} { incr levels }
# The flow sources this file inside a proc, so the procs read globals.
global clock_bands clock_band_height clock_floor
set clock_bands [expr {1 << $levels}]
set clock_band_height [expr {$height / double($clock_bands)}]
set clock_floor [$die yMin]
proc band_of {y} {
  set band [expr {int(($y - $::clock_floor) / $::clock_band_height)}]
  return [expr {max(0, min($::clock_bands - 1, $band))}]
}
proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks by band and gate
# Gated sinks stay behind their own gate, so each gate is cloned into every
# band that holds enough of its registers. Small groups join the gate's
# nearest larger group instead.
set groups {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set instance [$iterm getInst]
  if {[string match ICG* [[$instance getMaster] getName]]} {
    set gclk [[$instance findITerm GCLK] getNet]
    dict set gates [$instance getName] $gclk
    foreach load [$gclk getITerms] {
      if {![$load isInputSignal]} continue
      dict lappend groups [list [$instance getName] [band_of [lindex [centre_of $load] 1]]] $load
    }
  } else {
    dict lappend groups [list free [band_of [lindex [centre_of $iterm] 1]]] $iterm
  }
}
set smallest 24
foreach key [dict keys $groups] {
  lassign $key gate band
  set loads [dict get $groups $key]
  if {$gate eq "free" || [llength $loads] >= $smallest} continue
  set target ""
  foreach other [dict keys $groups] {
    lassign $other other_gate other_band
    if {$other_gate ne $gate || $other eq $key || [llength [dict get $groups $other]] < $smallest} continue
    if {$target eq "" || abs($other_band - $band) < abs([lindex $target 1] - $band)} { set target $other }
  }
  if {$target eq ""} continue
  dict lappend groups $target {*}$loads
  dict unset groups $key
}

proc place {instance x y} {
  $instance setLocation [expr {int($x)}] [expr {int($y)}]
  $instance setPlacementStatus PLACED
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc buffer {name master net x y} {
  set instance [odb::dbInst_create [ord::get_db_block] $master $name]
  [$instance findITerm A] connect $net
  set output [clock_net ${name}_net]
  [$instance findITerm Y] connect $output
  place $instance $x $y
  return $output
}

# trunk from the port to mid-height
# One repeater halfway keeps both M7 runs at a quarter of the die height.
set middle [expr {[$die yMin] + $height / 2}]
set net [buffer clk_trunk_0 $trunk_buffer $root_net $centre $bottom]
set net [buffer clk_trunk_1 $trunk_buffer $net $centre [expr {($bottom + $middle) / 2}]]

# splits to the taps
# Each node drives its two halves from buffers of its own, and the last
# level of buffers is the taps, one for every band.
set nodes [list [list $net $middle]]
set span [expr {$height / 2}]
set count 2
for {set level 1} {$level <= $levels} {incr level} {
  set span [expr {$span / 2}]
  set next {}
  foreach node $nodes {
    lassign $node input y
    foreach side {-1 1} {
      set child [expr {$y + $side * $span}]
      if {$level == $levels} {
        set name clk_tap_[band_of $child]
      } else {
        set name clk_trunk_$count
        incr count
      }
      lappend next [list [buffer $name $trunk_buffer $input $centre $y] $child]
    }
  }
  set nodes $next
}
set taps {}
foreach node $nodes {
  lassign $node net y
  dict set taps [band_of $y] $net
}

# roots of the local trees
# Every group hangs on its band's M6 branch through a gate or, for free
# sinks, through a buffer in the gate's place, at the middle of its loads.
# A gate's largest group keeps the original gate and its net.
set largest {}
dict for {key loads} $groups {
  lassign $key gate
  if {![dict exists $largest $gate] || [llength $loads] > [llength [dict get $groups [dict get $largest $gate]]]} {
    dict set largest $gate $key
  }
}
set tree_nets {}
set roots {}
dict for {key loads} $groups {
  lassign $key gate band
  set x 0
  set y 0
  foreach load $loads {
    lassign [centre_of $load] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  if {$gate eq "free"} {
    set net [buffer clk_free_$band $free_buffer [dict get $taps $band] $x $y]
    set root [$block findInst clk_free_$band]
  } elseif {[dict get $largest $gate] eq $key} {
    set root [$block findInst $gate]
    set net [dict get $gates $gate]
    [$root findITerm CLK] disconnect
    [$root findITerm CLK] connect [dict get $taps $band]
    place $root $x $y
  } else {
    set original [$block findInst $gate]
    set root [odb::dbInst_create $block [$original getMaster] ${gate}_band$band]
    foreach pin {ENA SE} {
      [$root findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$root findITerm CLK] connect [dict get $taps $band]
    set net [clock_net [[dict get $gates $gate] getName]_band$band]
    [$root findITerm GCLK] connect $net
    place $root $x $y
  }
  set registers {}
  foreach load $loads {
    if {[$load getNet] ne $net} {
      $load disconnect
      $load connect $net
    }
    if {![[[$load getInst] getMaster] isBlock]} {
      lappend registers [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  lappend tree_nets [$net getName]
  dict set roots [$root getName] [list $net $registers]
}
if {[llength [$root_net getITerms]] != 1} { error "clock root [$root_net getName] still has loads" }

# local trees
# The other clocks get the stock tree in the same call. The net names go in
# as one plain string, because braces from a Tcl list would become part of
# the escaped names.
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk"} continue
  foreach source [get_property $clock sources] {
    lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {root entry} $roots {
  lassign $entry net names
  set registers {}
  foreach name $names { lappend registers [get_pins $name] }
  dict set roots $root [list $net $registers]
}

# arrival in ps at the slow corner
proc latest {pin} {
  set time 0
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ [lindex $::env(CORNERS) 0] \\S+ clk " [$path tag]]} {
        set time [expr {max($time, [$path arrival] * 1e12)}]
      }
    }
    $paths finish
  }
  return $time
}
proc group_latest {registers} {
  set time 0
  foreach pin $registers { set time [expr {max($time, [latest $pin])}] }
  return $time
}

# gate sizes
# Each gate takes the smallest size that keeps its output slew under 36 ps
# at the slow corner.
dict for {root entry} $roots {
  set instance [$block findInst $root]
  if {![string match ICG* [[$instance getMaster] getName]]} continue
  foreach size $gate_sizes {
    replace_cell $root $size
    if {[get_property [get_pins $root/GCLK] slew_max] < 36} break
  }
}

# balance the local trees
# The trees below the roots differ in depth, so the early ones get delay
# buffers after their root until each is within about one buffer delay of
# the latest.
set step 0
set target ""
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  dict for {root entry} $roots {
    dict set times $root [group_latest [lindex $entry 1]]
  }
  if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $times]] }
  set inserted 0
  dict for {root time} $times {
    if {$target - $time < 20} continue
    set net [lindex [dict get $roots $root] 0]
    set box [[$block findInst $root] getBBox]
    insert_buffer -net [$net getName] -buffer_cell $delay_buffer \
      -buffer_name clk_delay_${step} -location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    incr step
    incr inserted
  }
  puts "clock balance round $round: target [format %.1f $target] ps, $inserted delay buffers"
  if {!$inserted} break
}
global_connect

# stage tree call
# A second tree build in one session stops in buffer characterization
# (CTS-0065), so the call that the stage makes next is turned into a no-op.
rename ::clock_tree_synthesis {}
proc ::clock_tree_synthesis {args} {
  puts "clock tree already built by the trunk script"
}
