read_db $::env(SCAN_DB)

if {[info exists ::env(BREAK_CHAIN)]} {
  source [file join [file dirname [info script]] break_chain.tcl]
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
