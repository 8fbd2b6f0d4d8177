# Study of the clock trunk pieces below M6 (runs/closure_fixes.rst, Clock
# trunk layers), on a global-routed database (STUDY_DB), written to
# STUDY_OUT for make rule_check.
#
# STUDY_MODE=alone removes every net that is neither typed clock nor a
# supply, so that no other net competes for the tracks, and routes the rest
# in detail with the flow's router settings. If the trunk pieces away from
# their pins remain, the router chooses them without congestion.
#
# STUDY_MODE=preroute runs the flow's clock pre-route (flow/clock_preroute.tcl)
# alone, without the signal route that follows it in the flow.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

log_cmd read_db $::env(STUDY_DB)
read_sdc [file rootname $::env(STUDY_DB)].sdc
set block [ord::get_db_block]

switch -- $::env(STUDY_MODE) {
  alone {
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
  }
  preroute {
    set ::env(REPORTS_DIR) $::env(STUDY_DIR)
    source $::env(FLOW_DIR)/clock_preroute.tcl
  }
  default {
    error "study: STUDY_MODE must be alone or preroute"
  }
}
log_cmd write_db $::env(STUDY_OUT)
