# test controls
# Functional mode holds scan_en and scan_mode low: no shift, no clock gate
# test enable and no reset synchronizer bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The rest is the flow's own constraints, which leave the test controls free.
source [file join [file dirname [info script]] tynset_flow.sdc]

# scan inputs
# scan_en holds every SI off in this mode, so the path from scan_in to the
# first SI of each chain carries no data, and it is timed in shift only. The
# proof is sign-off's equivalence of the final netlist with the RTL, which
# holds scan_en low and in which scan_in is unread.
set_false_path -from [get_ports {scan_in[*]}]
