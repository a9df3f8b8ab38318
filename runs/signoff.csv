name,figure,value
tdec,bench_block_cycles,10628
tdec,cell_area_um2,2.32416e+06
tdec,core_area_um2,5.59956e+06
tdec,die_area_um2,5.68953e+06
tdec,excepted_endpoints,108
tdec,exceptions,13
tdec,hold_slack_ns,0.035298
tdec,max_delays_ns,8
tdec,period_ns,8.333
tdec,power_mw,135.474
tdec,setup_slack_ns,0.165131
tdec,synth_cells,145122
tdec,timed_endpoints,74723
tdec,wire_length_um,7.784e+06
tdec_eco,bench_block_cycles,10628
tdec_eco,cell_area_um2,2.366e+06
tdec_eco,core_area_um2,5.59956e+06
tdec_eco,die_area_um2,5.68953e+06
tdec_eco,excepted_endpoints,108
tdec_eco,exceptions,13
tdec_eco,hold_slack_ns,0.039576
tdec_eco,max_delays_ns,8
tdec_eco,period_ns,8.333
tdec_eco,power_mw,138.367
tdec_eco,setup_slack_ns,0.172922
tdec_eco,synth_cells,145122
tdec_eco,timed_endpoints,74723
tdec_eco,wire_length_um,7.83581e+06
