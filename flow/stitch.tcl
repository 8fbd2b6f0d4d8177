set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 970 "no net on port $name"
  }
  return [$bterm getNet]
}

# clock of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_of_net
  set key [$net getName]
  if {[info exists clock_of_net($key)]} {
    return $clock_of_net($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk reg_clk}} {
      set root [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master_name]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set input A
    }
    if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
      set root [clock_root [[$inst findITerm $input] getNet]]
    }
  }
  set clock_of_net($key) $root
  return $root
}

# scan flops by clock
# The swap in flow/scan.tcl makes only SDFH from the rising-edge flops. A
# falling-edge flop would need its own place in the chain, so it stops here.
array unset ::clock_of_net
set flops(clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    utl::error FLW 971 "[$inst getName] ($master_name) is not a rising-edge scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$clock eq ""} {
    utl::error FLW 972 "the clock of [$inst getName] comes from neither clk nor reg_clk"
  }
  set box [$inst getBBox]
  lappend flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
utl::info FLW 973 "stitch: [llength $flops(clk)] clk and [llength $flops(reg_clk)] reg_clk scan flops, all rising-edge"

# Serpentine through one region, in strips from south to north that run
# alternately east and west. For n flops spread evenly over an area A, a
# strip height of sqrt(3 A / n) gives the shortest wire.
proc serpentine {entries} {
  set south [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  set north [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
  set west [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set east [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  set area [expr {double($north - $south + 1) * ($east - $west + 1)}]
  set strip [expr {max(1, int(sqrt(3.0 * $area / [llength $entries])))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {($y - $south) / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A synchronizer's first stage may feed nothing but flops. As the last flop
# of a chain it would drive scan_out in shift, which the crossing check takes
# as a broken synchronizer, so the nearest earlier flop that is not a first
# stage is moved to the end instead.
proc keep_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position >= 0 && [string match *stage1_q* [[lindex $chain $position 0] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 974 "a chain holds only synchronizer first stages"
  }
  if {$position < $last} {
    set moved [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $moved
    utl::info FLW 975 "stitch: [[lindex $moved 0] getName] moved to the end, after [[lindex $chain end-1 0] getName]"
  }
  return $chain
}

# chains 0 to 6
# The clk flops are cut into seven bands of equal count along the height.
set ordered [lsort -integer -index 2 $flops(clk)]
set bands 7
set total [llength $ordered]
for {set index 0} {$index < $bands} {incr index} {
  set first [expr {$index * $total / $bands}]
  set last [expr {($index + 1) * $total / $bands - 1}]
  set chains($index) [keep_off_end [serpentine [lrange $ordered $first $last]]]
}

# chain 7
set chains(7) [keep_off_end [serpentine $flops(reg_clk)]]

# scan_out drivers
# The RTL ties every scan_out low, so each port net loses its tie cell here.
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_mode [port_net scan_mode]
set mode_buffer [lindex [$scan_mode getITerms] 0]
if {[llength [$scan_mode getITerms]] == 1 && [regexp {^BUF} [[[$mode_buffer getInst] getMaster] getName]]} {
  set scan_mode [[[$mode_buffer getInst] findITerm Y] getNet]
}
set core [$block getCoreArea]

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %6s %10s  %-50s %s" chain length "wire (um)" "first flop" "last flop"]
for {set index 0} {$index < 8} {incr index} {
  set in_bterm [$block findBTerm scan_in\[$index\]]
  set out_bterm [$block findBTerm scan_out\[$index\]]
  set previous [port_net scan_in\[$index\]]
  lassign [pin_center $in_bterm] x_previous y_previous
  set wire 0
  foreach entry $chains($index) {
    lassign $entry inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    incr wire [expr {abs($x - $x_previous) + abs($y - $y_previous)}]
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $previous
    }
    set x_previous $x
    set y_previous $y
  }

  set out_net [port_net scan_out\[$index\]]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![regexp {^TIELO} [[$tie getMaster] getName]]} {
      utl::error FLW 976 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  lassign [pin_center $out_bterm] x_port y_port
  # Sign-off wants a buffer between every switching port and its logic.
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated
  set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm Y] connect $out_net
  set x_gate [expr {max([$core xMin], min($x_port, [$core xMax] - [[$gate getMaster] getWidth] - [[$port_buffer getMaster] getWidth]))}]
  $gate setLocation $x_gate [$core yMin]
  $gate setPlacementStatus PLACED
  $port_buffer setLocation [expr {$x_gate + [[$gate getMaster] getWidth]}] [$core yMin]
  $port_buffer setPlacementStatus PLACED
  incr wire [expr {abs($x_port - $x_previous) + abs($y_port - $y_previous)}]

  set length [llength $chains($index)]
  puts $report [format "%-5d %6d %10.1f  %-50s %s" $index $length [expr {double($wire) / $dbu}] \
    [[lindex $chains($index) 0 0] getName] [[lindex $chains($index) end 0] getName]]
  utl::info FLW 977 [format "stitch: chain %d holds %d flops, about %.0f um of wire" \
    $index $length [expr {double($wire) / $dbu}]]
}
close $report

source $::env(FLOW_DIR)/supplies.tcl
