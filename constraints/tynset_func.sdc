# test controls
# Functional mode holds scan_en and scan_mode low: no shift, no clock gate
# test enable and no reset synchronizer bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The rest is the flow's own constraints, which leave the test controls free.
source [file join [file dirname [info script]] tynset_flow.sdc]

# scan inputs
# With chains stitched, scan_in reaches the first SI of each chain, which
# scan_en holds off in this mode, so the shift budget costs nothing here.
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$register_clock -max 4000 [get_ports scan_in[7]]
