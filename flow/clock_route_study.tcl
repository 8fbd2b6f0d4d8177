# Study of the clock trunk pieces below M6 (runs/closure_fixes.rst, Clock
# trunk layers): the detailed router on the clock network alone.
#
# Reads a global-routed database (STUDY_DB), removes every net that is
# neither typed clock nor a supply, so that no other net competes for the
# tracks, routes the rest in detail with the flow's router settings and
# writes STUDY_OUT for make rule_check. If the trunk pieces away from their
# pins remain, the router chooses them without congestion; if they vanish,
# they are detours around other nets.
source $::env(SCRIPTS_DIR)/util.tcl

log_cmd read_db $::env(STUDY_DB)
set block [ord::get_db_block]

set removed 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    incr kept
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "study: $removed nets removed, $kept kept (clock and supplies)"

log_cmd detailed_route -output_drc $::env(STUDY_DIR)/clock_route_drc.rpt -verbose 1
log_cmd write_db $::env(STUDY_OUT)
