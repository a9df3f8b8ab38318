name,figure,value
tdec,bench_block_cycles,10628
tdec,cell_area_um2,2.2832e+06
tdec,core_area_um2,5.59956e+06
tdec,die_area_um2,5.68953e+06
tdec,excepted_endpoints,27952
tdec,exceptions,16
tdec,hold_slack_ns,0.038665
tdec,max_delays_ns,8
tdec,period_ns,8.333
tdec,power_mw,135.7
tdec,setup_slack_ns,0.207749
tdec,synth_cells,142718
tdec,timed_endpoints,87493
tdec,wire_length_um,7.62683e+06
tdec_eco,bench_block_cycles,10628
tdec_eco,synth_cells,142718
