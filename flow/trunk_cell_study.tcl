# What-if of the clock trunk's cells: the named buffers of a routed
# database take other masters, with their placement and wires as they are,
# and the result is written beside the study's copy of the extraction for
# the clock report (runs/closure_fixes.rst, Clock trunk cells).
read_db $::env(STUDY_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set swaps $::env(TRUNK_SWAPS)
if {[llength $swaps] == 0 || [llength $swaps] % 2} {
  error "trunk cell study: TRUNK_SWAPS must be pairs of an instance pattern and a master"
}
foreach {pattern name} $swaps {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "trunk cell study: no master $name"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  if {!$swapped} {
    error "trunk cell study: no instance matches $pattern"
  }
  puts "trunk cell study: $swapped instances of $pattern now $name"
}
write_db $::env(STUDY_OUT)
