name,figure,value
cfe_slice,bench_event_interval_cycles,2
cfe_slice,bench_record_latency_cycles,10
cfe_slice,cell_area_um2,2828.64
cfe_slice,core_area_um2,9323.18
cfe_slice,die_area_um2,10238.3
cfe_slice,excepted_endpoints,0
cfe_slice,exceptions,2
cfe_slice,hold_slack_ns,0.006087
cfe_slice,period_ns,0.84
cfe_slice,power_mw,33.2996
cfe_slice,setup_slack_ns,0.050728
cfe_slice,synth_cells,14708
cfe_slice,timed_endpoints,27048
cfe_slice,wire_length_um,106090
cfe_top,bench_event_interval_cycles,2
cfe_top,cell_area_um2,4876.43
cfe_top,core_area_um2,58236
cfe_top,die_area_um2,58236
cfe_top,excepted_endpoints,3762
cfe_top,exceptions,22
cfe_top,hold_slack_ns,0.003622
cfe_top,max_delays_ns,2.84
cfe_top,period_ns,0.84
cfe_top,power_mw,167.929
cfe_top,setup_slack_ns,0.032474
cfe_top,synth_cells,20700
cfe_top,timed_endpoints,39546
cfe_top,wire_length_um,409076
cfe_top_eco,bench_event_interval_cycles,2
cfe_top_eco,cell_area_um2,5026.05
cfe_top_eco,core_area_um2,58236
cfe_top_eco,die_area_um2,58236
cfe_top_eco,excepted_endpoints,3762
cfe_top_eco,exceptions,22
cfe_top_eco,hold_slack_ns,0.008376
cfe_top_eco,max_delays_ns,2.84
cfe_top_eco,period_ns,0.84
cfe_top_eco,power_mw,188.546
cfe_top_eco,rerouted,104
cfe_top_eco,setup_slack_ns,0.044219
cfe_top_eco,synth_cells,20767
cfe_top_eco,timed_endpoints,39537
cfe_top_eco,wire_length_um,422976
