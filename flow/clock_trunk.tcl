source $::env(FLOW_DIR)/clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDefUnits]
set die [$block getDieArea]
# The trunk and the taps drive 12 to 21 fF each, far below what a BUFx16f is
# made for, so its own delay ruled the trunk. With BUFx12f in their place on
# run10's routed database, the trunk took 142.3 ps against 151.3, and the
# branch 35.6 against 37.2 (make -f flow/Makefile trunk_cell_study;
# runs/closure_fixes.rst, Clock trunk cells).
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set free_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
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
  if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks by band and gate
# Gated sinks stay behind their own gate, so each gate is cloned into every
# band that holds enough of its registers. Small groups join the gate's
# nearest larger group instead. Macro clock pins get roots of their own,
# because the tree builder gives a net with both kinds of sink an extra
# level above the registers.
proc kind_of {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : ""}]
}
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
      dict lappend groups [list [$instance getName] [band_of [lindex [centre_of $load] 1]] [kind_of $load]] $load
    }
  } else {
    dict lappend groups [list free [band_of [lindex [centre_of $iterm] 1]] [kind_of $iterm]] $iterm
  }
}
set smallest 24
foreach key [dict keys $groups] {
  lassign $key gate band kind
  set loads [dict get $groups $key]
  if {$gate eq "free" || $kind eq "macro" || [llength $loads] >= $smallest} continue
  set target ""
  foreach other [dict keys $groups] {
    lassign $other other_gate other_band other_kind
    if {$other_gate ne $gate || $other eq $key || $other_kind eq "macro" || [llength [dict get $groups $other]] < $smallest} continue
    if {$target eq "" || abs($other_band - $band) < abs([lindex $target 1] - $band)} { set target $other }
  }
  if {$target eq ""} continue
  dict lappend groups $target {*}$loads
  dict unset groups $key
}

# large groups
# A group above the largest size is halved across its longer side until
# every part fits. Larger groups got a deeper local tree and came last.
set largest_group 170
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [centre_of $load] x y
    lappend xs [list $x $load]
    lappend ys [list $y $load]
  }
  set xs [lsort -integer -index 0 $xs]
  set ys [lsort -integer -index 0 $ys]
  set axis [expr {[lindex $xs end 0] - [lindex $xs 0 0] > [lindex $ys end 0] - [lindex $ys 0 0] ? $xs : $ys}]
  set half [expr {[llength $axis] / 2}]
  set low {}
  set high {}
  foreach item [lrange $axis 0 [expr {$half - 1}]] { lappend low [lindex $item 1] }
  foreach item [lrange $axis $half end] { lappend high [lindex $item 1] }
  return [concat [split_loads $low $limit] [split_loads $high $limit]]
}
set parts {}
dict for {key loads} $groups {
  lassign $key gate band kind
  set index 0
  foreach part [split_loads $loads $largest_group] {
    dict set parts [list $gate $band $kind$index] $part
    incr index
  }
}
set groups $parts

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
# level of buffers is the taps, two for every band. One drives the roots
# west of the centre line and the other those east of it, because a band's
# dozen roots on one tap made its branch the slowest.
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
        set band [band_of $child]
        set west [buffer clk_tap_$band $trunk_buffer $input $centre $y]
        set east [buffer clk_tap_${band}_east $trunk_buffer $input $centre $y]
        lappend next [list [list $west $east] $child]
        continue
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
  lassign $key gate band index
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
    set net [buffer clk_free_${band}_$index $free_buffer [lindex [dict get $taps $band] [expr {$x < $centre ? 0 : 1}]] $x $y]
    set root [$block findInst clk_free_${band}_$index]
  } elseif {[dict get $largest $gate] eq $key} {
    set root [$block findInst $gate]
    set net [dict get $gates $gate]
    [$root findITerm CLK] disconnect
    [$root findITerm CLK] connect [lindex [dict get $taps $band] [expr {$x < $centre ? 0 : 1}]]
    place $root $x $y
  } else {
    set original [$block findInst $gate]
    set root [odb::dbInst_create $block [$original getMaster] ${gate}_band${band}_$index]
    foreach pin {ENA SE} {
      [$root findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$root findITerm CLK] connect [lindex [dict get $taps $band] [expr {$x < $centre ? 0 : 1}]]
    set net [clock_net [[dict get $gates $gate] getName]_band${band}_$index]
    [$root findITerm GCLK] connect $net
    place $root $x $y
  }
  set registers {}
  foreach load $loads {
    if {[$load getNet] ne $net} {
      $load disconnect
      $load connect $net
    }
    lappend registers [[$load getInst] getName]/[[$load getMTerm] getName]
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

# first tree level
# The tree builder puts a root buffer of its own behind every root. Behind a
# free buffer it is taken out, where it drives only tree buffers, and the
# free buffer drives the next level itself. Behind a gate it stays, because
# the gate drove that level about 20 ps slower than the buffer did. A free
# buffer is the gate level of its sinks, and where it then took more than
# free_share ps from its input to its latest load (cell and wire, estimated
# at the slow corner), the root buffer is put back. In run15 every free
# buffer drove the next level, and the one on its latest path took 37.2 ps
# of the gate's 35 ps share routed; on run15's placement 45 of 47 took 33.4
# to 47.7 ps in this estimate (runs/closure_fixes.rst, Free-sink roots).
# The share is set 3 ps under the gate's, for what routing adds.
set free_share 32.0
set collapsed {}
dict for {root entry} $roots {
  if {![string match clk_free_* $root]} continue
  set net [lindex $entry 0]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { lappend buffers [$iterm getInst] }
  }
  if {[llength $buffers] != 1} continue
  set first [lindex $buffers 0]
  set output [[$first findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set leaves 0
  foreach iterm $loads {
    if {![string match clk* [[$iterm getInst] getName]]} { incr leaves }
  }
  if {$leaves} continue
  dict set collapsed $root [list [$first getName] [$first getMaster] [$first getLocation] [$output getName] $loads]
  [$first findITerm A] disconnect
  [$first findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set restored 0
dict for {root entry} $collapsed {
  lassign $entry name master location output_name loads
  set start [latest [get_pins $root/A]]
  set end 0
  foreach iterm $loads {
    set end [expr {max($end, [latest [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
  }
  if {$end - $start <= $free_share} continue
  set first [odb::dbInst_create $block $master $name]
  set output [clock_net $output_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$first findITerm A] connect [lindex [dict get $roots $root] 0]
  [$first findITerm Y] connect $output
  place $first {*}$location
  puts [format "clock tree: root buffer %s put back behind %s (%.1f ps)" $name $root [expr {$end - $start}]]
  incr restored
}
puts "clock tree: [expr {[dict size $collapsed] - $restored}] root buffers taken out, $restored put back"
if {$restored} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
dict for {root entry} $roots {
  lassign $entry net names
  set registers {}
  foreach name $names { lappend registers [get_pins $name] }
  dict set roots $root [list $net $registers]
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
# the latest. A delay buffer adds some 30 ps at the slow corner, and a group
# less than 28 ps early is left alone, so that no group passes the latest.
# A free buffer drives the first tree level itself, so its delay buffers go
# ahead of it. Behind it, a BUFx4 took 70 ps and set the latest arrival.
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
    if {$target - $time < 28} continue
    set instance [$block findInst $root]
    set box [$instance getBBox]
    set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    if {[string match clk_free_* $root]} {
      set net [[$instance findITerm A] getNet]
      insert_buffer -net [$net getName] -load_pins [get_pins $root/A] -buffer_cell $delay_buffer \
        -buffer_name clk_delay_${step} -location $location
    } else {
      set net [lindex [dict get $roots $root] 0]
      insert_buffer -net [$net getName] -buffer_cell $delay_buffer -buffer_name clk_delay_${step} -location $location
    }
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
