name,figure,value
cfe_slice,bench_event_interval_cycles,2
cfe_slice,bench_record_latency_cycles,10
cfe_slice,cell_area_um2,2816.51
cfe_slice,core_area_um2,9323.18
cfe_slice,die_area_um2,10238.3
cfe_slice,excepted_endpoints,0
cfe_slice,exceptions,2
cfe_slice,hold_slack_ns,0.006025
cfe_slice,period_ns,0.84
cfe_slice,power_mw,33.2289
cfe_slice,setup_slack_ns,0.042161
cfe_slice,synth_cells,14708
cfe_slice,timed_endpoints,27048
cfe_slice,wire_length_um,106090
cfe_slice_1300,bench_event_interval_cycles,2
cfe_slice_1300,bench_record_latency_cycles,10
cfe_slice_1300,cell_area_um2,2842.71
cfe_slice_1300,core_area_um2,9323.18
cfe_slice_1300,die_area_um2,10238.3
cfe_slice_1300,excepted_endpoints,0
cfe_slice_1300,exceptions,2
cfe_slice_1300,hold_slack_ns,0.005488
cfe_slice_1300,period_ns,0.769
cfe_slice_1300,power_mw,34.7245
cfe_slice_1300,setup_slack_ns,0.039777
cfe_slice_1300,synth_cells,14617
cfe_slice_1300,timed_endpoints,27048
cfe_slice_1300,wire_length_um,109576
cfe_top,bench_event_interval_cycles,2
cfe_top,cell_area_um2,4794.85
cfe_top,core_area_um2,58236
cfe_top,die_area_um2,58236
cfe_top,excepted_endpoints,3762
cfe_top,exceptions,22
cfe_top,hold_slack_ns,0.005017
cfe_top,max_delays_ns,2.84
cfe_top,period_ns,0.84
cfe_top,power_mw,167.559
cfe_top,setup_slack_ns,0.042379
cfe_top,synth_cells,20700
cfe_top,timed_endpoints,39546
cfe_top,wire_length_um,407344
cfe_top_1300,bench_event_interval_cycles,2
cfe_top_1300,cell_area_um2,4992.51
cfe_top_1300,core_area_um2,58236
cfe_top_1300,die_area_um2,58236
cfe_top_1300,excepted_endpoints,3762
cfe_top_1300,exceptions,22
cfe_top_1300,hold_slack_ns,0.005222
cfe_top_1300,max_delays_ns,2.769
cfe_top_1300,period_ns,0.769
cfe_top_1300,power_mw,174.978
cfe_top_1300,setup_slack_ns,0.048307
cfe_top_1300,synth_cells,20831
cfe_top_1300,timed_endpoints,39546
cfe_top_1300,wire_length_um,400545
