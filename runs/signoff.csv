name,figure,value
maribor_hdc,bench_idle_end_ns,12967.3
maribor_hdc,bench_idle_start_ns,967.3
maribor_hdc,bench_latency_cycles,12
maribor_hdc,bench_row_cycles,186
maribor_hdc,bench_samples_per_cycle,2
maribor_hdc,cell_area_um2,8107.62
maribor_hdc,core_area_um2,18321.8
maribor_hdc,die_area_um2,18923.7
maribor_hdc,excepted_endpoints,8687
maribor_hdc,exceptions,51
maribor_hdc,hold_slack_ns,0.009118
maribor_hdc,latency_spread_cycles,0
maribor_hdc,max_delays_ns,14.617
maribor_hdc,period_ns,0.941
maribor_hdc,power_mw,52.6079
maribor_hdc,setup_slack_ns,0.035074
maribor_hdc,standard_cell_power_mw,19.5646
maribor_hdc,synth_cells,56181
maribor_hdc,timed_endpoints,60100
maribor_hdc,wire_length_um,273039
maribor_hdc16,bench_idle_end_ns,13027.6
maribor_hdc16,bench_idle_start_ns,1027.6
maribor_hdc16,bench_latency_cycles,12
maribor_hdc16,bench_row_cycles,280
maribor_hdc16,bench_samples_per_cycle,2
maribor_hdc16,cell_area_um2,9307.97
maribor_hdc16,core_area_um2,20533.3
maribor_hdc16,die_area_um2,21170.2
maribor_hdc16,excepted_endpoints,10209
maribor_hdc16,exceptions,51
maribor_hdc16,hold_slack_ns,0.008387
maribor_hdc16,latency_spread_cycles,0
maribor_hdc16,max_delays_ns,14.617
maribor_hdc16,period_ns,0.941
maribor_hdc16,power_mw,55.8527
maribor_hdc16,setup_slack_ns,0.033232
maribor_hdc16,synth_cells,63577
maribor_hdc16,timed_endpoints,70564
maribor_hdc16,wire_length_um,313781
