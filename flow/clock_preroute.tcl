# Clock trunk nets are routed in detail ahead of the signal nets, with M2 to
# M5 closed around a small window at each of their pins, so that they leave
# M6 and M7 only to reach a pin. The router alone joins close pins of
# one trunk net on M2 to M5 even with no other net present
# (runs/closure_fixes.rst, Clock trunk layers). The wires are then stored as
# FIXED, which the detailed router keeps as they are while it routes the rest.
#
# The pre-route runs in a session of its own between global and detailed
# routing. The detailed router keeps its design between two calls in one
# session, so a second call would still see the other nets set aside.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(PREROUTE_INPUT)
log_cmd read_sdc [file rootname $::env(PREROUTE_INPUT)].sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# trunk nets
# The network is followed from the clock ports through buffers and clock
# gates. A net that drives a register or macro clock pin is a leaf net and
# is routed with the signals.
proc is_buffer {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}

set seen {}
set trunk_nets {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set next {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend next [[$inst findITerm GCLK] getNet]
    } elseif {[is_buffer $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend next [$pin getNet]
        }
      }
    } else {
      set drives_sink 1
    }
  }
  set next [lsearch -all -inline -not -exact $next "NULL"]
  if {!$drives_sink && [llength $next]} {
    lappend trunk_nets $net
  }
  lappend queue {*}$next
}
puts "clock pre-route: [llength $trunk_nets] trunk nets"
if {![llength $trunk_nets]} {
  error "clock pre-route: no trunk net found from the clock ports"
}

# supply straps on M5
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $straps]} {
  error "clock pre-route: no supply strap found on M5"
}

# pin windows
# Each window is the pin's box grown by 0.4 um across and to the next row
# edges above and below, inside the 1 um that the rule check admits, and
# wide enough for a via stack with its landings. A window that an M5 strap
# crosses grows by 0.8 um across instead: in run12's pre-route the three
# nets that kept violations had pins between a VSS and a VDD strap, which
# leave no M5 track between them, and a 0.4 um window held only one legal
# M5 track on either side.
set margin [expr {round(0.4 * $dbu)}]
set strap_margin [expr {round(0.8 * $dbu)}]
proc crosses_strap {x1 y1 x2 y2} {
  foreach strap $::straps {
    lassign $strap sx1 sy1 sx2 sy2
    if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
      return 1
    }
  }
  return 0
}
set widened 0
set cut [expr {round(0.012 * $dbu)}]
set least [expr {round(0.15 * $dbu)}]
set die [$block getDieArea]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_base [$row_box yMin]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
proc row_edge {y direction base height} {
  set rows [expr {double($y - $base) / $height}]
  set rows [expr {$direction eq "down" ? floor($rows) : ceil($rows)}]
  return [expr {$base + int($rows) * $height}]
}

# Two windows that overlap or touch are cut apart across the axis on which
# their pins lie further apart, halfway between the pins, and each keeps at
# least the given distance around its pin. The gap is 0.024 um, the least M4
# and M5 width: the technology asks 0.072 um of M4 and M5 metal next to a
# shape 0.025 um wide or more, and run10's pre-route left a via landing
# 0.067 um from a gap 0.1 um wide that it could not move in five rounds.
proc cut_apart {list_name i j pin_a pin_b keep} {
  upvar $list_name list
  set cut $::cut
  lassign [lindex $list $i] ax1 ay1 ax2 ay2
  lassign [lindex $list $j] bx1 by1 bx2 by2
  if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} {
    return 0
  }
  lassign $pin_a px1 py1 px2 py2
  lassign $pin_b qx1 qy1 qx2 qy2
  set x_gap [expr {max($qx1 - $px2, $px1 - $qx2)}]
  set y_gap [expr {max($qy1 - $py2, $py1 - $qy2)}]
  if {$x_gap >= $y_gap && $qx1 >= $px2} {
    set middle [expr {($px2 + $qx1) / 2}]
    lset list $i 2 [expr {min($ax2, max($middle - $cut, $px2 + $keep))}]
    lset list $j 0 [expr {max($bx1, min($middle + $cut, $qx1 - $keep))}]
  } elseif {$x_gap >= $y_gap} {
    set middle [expr {($qx2 + $px1) / 2}]
    lset list $j 2 [expr {min($bx2, max($middle - $cut, $qx2 + $keep))}]
    lset list $i 0 [expr {max($ax1, min($middle + $cut, $px1 - $keep))}]
  } elseif {$qy1 >= $py2} {
    set middle [expr {($py2 + $qy1) / 2}]
    lset list $i 3 [expr {min($ay2, max($middle - $cut, $py2 + $keep))}]
    lset list $j 1 [expr {max($by1, min($middle + $cut, $qy1 - $keep))}]
  } else {
    set middle [expr {($qy2 + $py1) / 2}]
    lset list $j 3 [expr {min($by2, max($middle - $cut, $qy2 + $keep))}]
    lset list $i 1 [expr {max($ay1, min($middle + $cut, $py1 - $keep))}]
  }
  return 1
}

set windows {}
set window_pins {}
set window_nets {}
foreach net $trunk_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set net_windows {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set wy1 [expr {max([row_edge [expr {$y1 - $margin}] down $row_base $row_height], [$die yMin])}]
    set wy2 [expr {min([row_edge [expr {$y2 + $margin}] up $row_base $row_height], [$die yMax])}]
    set across $margin
    if {[crosses_strap [expr {$x1 - $margin}] $wy1 [expr {$x2 + $margin}] $wy2]} {
      set across $strap_margin
      incr widened
    }
    lappend net_windows [list \
      [expr {max($x1 - $across, [$die xMin])}] $wy1 \
      [expr {min($x2 + $across, [$die xMax])}] $wy2]
  }

  # Two windows of one net that overlap or touch are cut apart halfway
  # between their pins, because a piece joining the two pins below M6 would
  # not lie within 1 um of either. A window keeps at least 0.15 um around its
  # pin for the via landings.
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      cut_apart net_windows $i $j [lindex $boxes $i] [lindex $boxes $j] $least
    }
  }
  lappend windows {*}$net_windows
  lappend window_pins {*}$boxes
  foreach box $boxes {
    lappend window_nets [$net getName]
  }
}

# Windows of different trunk nets that overlap or touch are cut apart as
# well, halfway between their pins, keeping 0.072 um around each pin. In
# run12 most of the 24 trunk pieces that the rule check found joined two
# pins of one net through the window of another net's pin that lay between
# them, such as the input and output of one buffer. In run14 the cut came
# up to the pins, and the pre-route left shorts and spacing faults between
# the access vias' landings and the gap, on 16 nets.
set keep_between [expr {round(0.072 * $dbu)}]
set order [lsort -integer -indices -index 0 $windows]
set cross_cuts 0
for {set k 0} {$k < [llength $order]} {incr k} {
  set i [lindex $order $k]
  for {set l [expr {$k + 1}]} {$l < [llength $order]} {incr l} {
    set j [lindex $order $l]
    if {[lindex $windows $j 0] > [lindex $windows $i 2]} {
      break
    }
    if {[lindex $window_nets $i] eq [lindex $window_nets $j]} {
      continue
    }
    incr cross_cuts [cut_apart windows $i $j [lindex $window_pins $i] [lindex $window_pins $j] $keep_between]
  }
}

# blockages
# M2 to M5 are blocked wherever no window lies, so that a trunk net leaves
# M6 and M7 only inside the windows. The die is cut into bands at the
# window edges, and a band with the same spans as the one below extends its
# blockages.
set starts {}
set ends {}
foreach window $windows {
  lassign $window x1 y1 x2 y2
  dict lappend starts $y1 $window
  dict lappend ends $y2 $window
}
set edges [lsort -integer -unique [concat [list [$die yMin] [$die yMax]] [dict keys $starts] [dict keys $ends]]]

proc merged {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x1 x2
    if {[llength $result] && $x1 <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $x2)}]
    } else {
      lappend result $interval
    }
  }
  return $result
}

proc subtracted {intervals holes} {
  set result {}
  foreach interval $intervals {
    lassign $interval x1 x2
    foreach hole $holes {
      lassign $hole h1 h2
      if {$h2 <= $x1 || $h1 >= $x2} {
        continue
      }
      if {$h1 > $x1} {
        lappend result [list $x1 $h1]
      }
      set x1 [expr {max($x1, $h2)}]
    }
    if {$x1 < $x2} {
      lappend result [list $x1 $x2]
    }
  }
  return $result
}

set active {}
set rectangles {}
set open {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set y1 [lindex $edges $i]
  set y2 [lindex $edges [expr {$i + 1}]]
  if {[dict exists $ends $y1]} {
    foreach window [dict get $ends $y1] {
      dict incr active $window -1
      if {[dict get $active $window] == 0} {
        dict unset active $window
      }
    }
  }
  if {[dict exists $starts $y1]} {
    foreach window [dict get $starts $y1] {
      dict incr active $window
    }
  }
  set open_spans {}
  foreach window [dict keys $active] {
    lassign $window x1 wy1 x2 wy2
    lappend open_spans [list $x1 $x2]
  }
  set spans [subtracted [list [list [$die xMin] [$die xMax]]] [merged $open_spans]]
  if {[llength $open] && $spans eq [lindex $open 0] && [lindex $open 2] == $y1} {
    lset open 2 $y2
    continue
  }
  if {[llength $open] && [llength [lindex $open 0]]} {
    lappend rectangles $open
  }
  set open [list $spans $y1 $y2]
}
if {[llength $open] && [llength [lindex $open 0]]} {
  lappend rectangles $open
}

set blockages {}
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  foreach band $rectangles {
    lassign $band spans y1 y2
    foreach span $spans {
      lassign $span x1 x2
      lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
  }
}

# The supply straps on M5 are 0.12 um wide, so M5 metal keeps 0.072 um from
# them. In run10's pre-route three trunk nets kept via landings on the track
# beside a strap inside their windows through all five rounds. A strip
# 0.024 um wide, 0.024 um off each side of every M5 strap, takes those
# positions away: being narrow, it asks only 0.024 um itself, so a wire may
# still come to the strap's legal 0.072 um, and none fits between strip and
# strap.
set m5 [$tech findLayer M5]
set strip [expr {round(0.024 * $dbu)}]
set strap_blockages 0
foreach strap $straps {
  lassign $strap sx1 sy1 sx2 sy2
  foreach {x1 x2} [list [expr {$sx1 - 2 * $strip}] [expr {$sx1 - $strip}] \
    [expr {$sx2 + $strip}] [expr {$sx2 + 2 * $strip}]] {
    lappend blockages [odb::dbObstruction_create $block $m5 $x1 $sy1 $x2 $sy2]
    incr strap_blockages
  }
}
puts "clock pre-route: [llength $windows] pin windows ($widened widened beside M5 straps, $cross_cuts cuts between nets), [llength $blockages] blockages on M2 to M5 ($strap_blockages strips beside the M5 straps)"

# other nets set aside
# Signal and leaf clock nets are marked special for the pre-route, so that
# the router leaves them alone, and their global-route guides are held
# aside with every flag. Both are restored afterwards, the guides in their
# order.
set trunk_names {}
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}
set set_aside {}
set held_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  lappend held_guides $guides
  $net clearGuides
  $net setSpecial
  lappend set_aside $net
}

# pre-route
# The search stops after five rounds, since a few pins closed in by the
# blockages can leave violations that no further round removes. The access
# points are those that global routing stored. The router's own
# pin access would also visit the few cells that repair added since, whose
# pins on the set-aside nets it cannot write back.
set preroute_args {-no_pin_access -droute_end_iter 5}
append_env_var preroute_args dbProcessNode -db_process_node 1
append_env_var preroute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var preroute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var preroute_args DISABLE_VIA_GEN -disable_via_gen 0
set preroute_drc $::env(PREROUTE_REPORT)
log_cmd detailed_route -output_drc $preroute_drc -verbose 1 {*}$preroute_args

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set restored 0
foreach net $set_aside guides $held_guides {
  $net clearSpecial
  foreach held [lreverse $guides] {
    lassign $held layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "clock pre-route: [llength $set_aside] nets restored with $restored guides"

# result
set unrouted {}
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations 0
set violating {}
if {![file exists $preroute_drc]} {
  error "clock pre-route: no violation report $preroute_drc"
}
set report [open $preroute_drc]
foreach line [split [read $report] \n] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[string match "srcs:*" $line]} {
    foreach word [lrange [split $line] 1 end] {
      if {[string match net:* $word]} {
        dict set violating [string range $word 4 end] 1
      }
    }
  }
}
close $report
puts "clock pre-route: [llength $unrouted] trunk nets without wires, $violations violations"

# fixed wires
# A wire is encoded again with every path FIXED. Junctions refer to the
# positions of points and vias in the encoding, so they are mapped from the
# old wire to the new one.
proc wire_ops {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  set ops {}
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer]]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue]]
      } \
      $::odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
      } \
      $::odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
      } \
      $::odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $::odb::dbWireDecoder_RECT {
        # the patch offsets follow the opcode and are not returned by the decoder
        set index [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      } \
      $::odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } \
      $::odb::dbWireDecoder_RULE {
        # a non-default rule belongs to the path before it
        lset ops end [linsert [lindex $ops end] 1 [$decoder getRule]]
        lset ops end 0 "[lindex $ops end 0]_rule"
      } \
      default {
        error "clock pre-route: opcode $opcode in the wire of [$net getName] is not handled"
      }
  }
  return $ops
}

# The junction positions differ between encodings, so two wires are
# compared by their ops without them.
proc shape_ops {ops} {
  set result {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      junction - short - vwire { lappend result [lreplace $op 1 1] }
      junction_rule - short_rule - vwire_rule { lappend result [lreplace $op 2 2] }
      point - via - tech_via { lappend result [lreplace $op 1 1] }
      default { lappend result $op }
    }
  }
  return $result
}

proc fix_wire {net} {
  set ops [wire_ops $net]
  set encoder [odb::dbWireEncoder]
  set junctions {}
  $encoder begin [$net getWire]
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path { $encoder newPath [lindex $args 0] FIXED }
      path_rule { $encoder newPath [lindex $args 1] FIXED [lindex $args 0] }
      junction { $encoder newPath [dict get $junctions [lindex $args 0]] FIXED }
      junction_rule { $encoder newPath [dict get $junctions [lindex $args 1]] FIXED [lindex $args 0] }
      short { $encoder newPathShort [dict get $junctions [lindex $args 0]] [lindex $args 1] FIXED }
      short_rule { $encoder newPathShort [dict get $junctions [lindex $args 1]] [lindex $args 2] FIXED [lindex $args 0] }
      vwire { $encoder newPathVirtualWire [dict get $junctions [lindex $args 0]] [lindex $args 1] FIXED }
      vwire_rule { $encoder newPathVirtualWire [dict get $junctions [lindex $args 1]] [lindex $args 2] FIXED [lindex $args 0] }
      point { dict set junctions [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      via { dict set junctions [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      tech_via { dict set junctions [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
      default { error "clock pre-route: op $kind in the wire of [$net getName] is not handled" }
    }
  }
  $encoder end
  $net setWireType FIXED
  if {[shape_ops [wire_ops $net]] ne [shape_ops $ops]} {
    error "clock pre-route: the FIXED wire of [$net getName] differs from the routed one"
  }
}

# Wires of nets with violations stay ROUTED, so that the detailed router can
# still repair them, and the rule check will judge what it makes of them.
set fixed 0
set left [llength $unrouted]
foreach net $trunk_nets {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $violating $name] || [dict exists $violating [string map {\\ {}} $name]]} {
    incr left
    continue
  }
  fix_wire $net
  incr fixed
}
puts "clock pre-route: $fixed trunk nets FIXED, $left left to the detailed router"

log_cmd write_db $::env(PREROUTE_OUTPUT)
