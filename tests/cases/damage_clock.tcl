# Damages a copy of a database with the designed clock tree for the clock
# report, which must fail on it: the tap of the lowest band is moved to the
# far end of the die, so that band's branch makes an unbuffered detour over
# the whole height of the block.
#   openroad -exit -no_init tests/cases/damage_clock.tcl
# with SOURCE_DB (a database after the tree) and DAMAGED_DB set.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set tap [$block findInst clk_tap_0]
if {$tap eq "NULL"} {
  utl::error FLW 979 "clk_tap_0 is missing, so the database has no designed trunk"
}
set die [$block getDieArea]
$tap setLocation [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]

write_db $::env(DAMAGED_DB)
