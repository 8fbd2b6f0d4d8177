name,figure,value
tynset,bench_cycles,16105
tynset,bench_lanes,2
tynset,bench_row_cycles,1024
tynset,bench_verdict_cycles,4
tynset,cell_area_um2,13382.9
tynset,core_area_um2,34750.3
tynset,die_area_um2,35766.9
tynset,excepted_endpoints,428
tynset,exceptions,18
tynset,hold_slack_ns,0.005149
tynset,max_delays_ns,1.111
tynset,period_ns,1.111
tynset,power_mw,64.0678
tynset,row_interval_excess_cycles,0
tynset,setup_slack_ns,0.038474
tynset,synth_cells,95169
tynset,timed_endpoints,52066
tynset,wire_length_um,508816
