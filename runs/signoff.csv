name,figure,value
cfe_slice,bench_event_interval_cycles,2
cfe_slice,bench_record_latency_cycles,10
cfe_slice,cell_area_um2,2856.57
cfe_slice,core_area_um2,9330.84
cfe_slice,die_area_um2,10246.2
cfe_slice,excepted_endpoints,0
cfe_slice,exceptions,2
cfe_slice,hold_slack_ns,0.00731
cfe_slice,period_ns,0.84
cfe_slice,power_mw,36.0058
cfe_slice,setup_slack_ns,0.045122
cfe_slice,synth_cells,14712
cfe_slice,timed_endpoints,27042
cfe_slice,wire_length_um,110638
