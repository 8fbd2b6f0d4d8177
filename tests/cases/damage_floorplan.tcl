# Damages a copy of a placed database for the floorplan check, which must
# fail on it: one row buffer macro is turned back to R0, so its pins face the
# core edge, one input stream pin is moved to the north edge, and the first
# flop of scan chain 2 takes its own D net on SI again, as before stitching.
#   openroad -exit -no_init tests/cases/damage_floorplan.tcl
# with SOURCE_DB (a placed database) and DAMAGED_DB set.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set macro [$block findInst u_rb1.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name {in_data[5]} -layer M5 -force_to_die_boundary \
  -location [list [expr {[$die xMax] / 2000.0}] [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.256}

set first "NULL"
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first $iterm
  }
}
if {$first eq "NULL"} {
  utl::error FLW 978 "scan_in\[2\] drives no scan input, so there is no chain to break"
}
$first disconnect
$first connect [[[$first getInst] findITerm D] getNet]

write_db $::env(DAMAGED_DB)
