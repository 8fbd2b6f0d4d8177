# Damages a copy of a placed database and of the flow's constraints for the
# CI checks, each of which must then fail: one scan flop loses its SI net (an
# unconstrained endpoint), PG0 is moved onto PG1 (an illegal macro), one cell
# loses its VSS net (an unconnected supply), and the constraints gain a load
# on a port that does not exist.
#   openroad -exit -no_init tests/cases/damage_ci.tcl
# with SOURCE_DB, SOURCE_SDC, DAMAGED_DB and DAMAGED_SDC set.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "SI of [$inst getName] disconnected"
    break
  }
}

set upper [$block findInst u_pg0.u_macro]
set lower [$block findInst u_pg1.u_macro]
$upper setPlacementStatus PLACED
$upper setLocation {*}[$lower getLocation]
$upper setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    puts "VSS of [$inst getName] disconnected"
    break
  }
}

write_db $::env(DAMAGED_DB)

set source [open $::env(SOURCE_SDC)]
set constraints [read $source]
close $source
set damaged [open $::env(DAMAGED_SDC) w]
puts $damaged $constraints
puts $damaged "set_load 3 \[get_ports no_such_port\]"
close $damaged
