name,figure,value
are_slice,bench_cycles_per_block,2.001
are_slice,cell_area_um2,6125.19
are_slice,core_area_um2,27124.2
are_slice,die_area_um2,27929.2
are_slice,excepted_endpoints,0
are_slice,exceptions,4
are_slice,hold_slack_ns,0.002213
are_slice,period_ns,0.8888
are_slice,power_mw,56.3364
are_slice,setup_slack_ns,0.008542
are_slice,synth_cells,29450
are_slice,timed_endpoints,39698
are_slice,wire_length_um,662528
