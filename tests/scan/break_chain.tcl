set block [ord::get_db_block]

# scan input that a net reaches, through buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master_name]} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master_name]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

# Chain 3 is cut after its 100th flop, which then takes the scan input of
# the 400th. The flops in between shift only among themselves.
set chain 3
set net [[$block findBTerm scan_in\[$chain\]] getNet]
set positions {}
for {set position 1} {$position <= 400} {incr position} {
  set scan_input [next_scan_input $net]
  if {$scan_input eq "NULL"} {
    utl::error FLW 979 "chain $chain ends before flop $position"
  }
  if {$position == 100 || $position == 400} {
    lappend positions $scan_input [$scan_input getNet]
  }
  set net [[[$scan_input getInst] findITerm QN] getNet]
}
lassign $positions early early_net late late_net
$early disconnect
$late disconnect
$early connect $late_net
$late connect $early_net
puts "broken: [[$early getInst] getName] and [[$late getInst] getName] of chain $chain swap their scan inputs"
