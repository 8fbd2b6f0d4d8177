# test controls
# Functional mode holds scan_en and scan_mode low: no shift, no clock gate
# test enable and no reset synchronizer bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The rest is the flow's own constraints, which leave the test controls free.
source [file join [file dirname [info script]] tynset_flow.sdc]
