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
