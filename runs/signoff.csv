name,figure,value
are_slice,bench_cycles_per_block,2
are_slice,cell_area_um2,6113.86
are_slice,core_area_um2,27124.2
are_slice,die_area_um2,27929.2
are_slice,excepted_endpoints,0
are_slice,exceptions,4
are_slice,hold_slack_ns,0.004244
are_slice,period_ns,0.8888
are_slice,power_mw,57.8371
are_slice,setup_slack_ns,0.010164
are_slice,synth_cells,28504
are_slice,timed_endpoints,38820
are_slice,wire_length_um,578601
chambeshi_are,bench_cycles_per_block,2
chambeshi_are,cell_area_um2,15366.7
chambeshi_are,core_area_um2,301290
chambeshi_are,die_area_um2,472815
chambeshi_are,excepted_endpoints,952
chambeshi_are,exceptions,12
chambeshi_are,hold_slack_ns,0.005038
chambeshi_are,max_delays_ns,0.888
chambeshi_are,period_ns,0.8888
chambeshi_are,power_mw,564.217
chambeshi_are,setup_slack_ns,0.000185
chambeshi_are,synth_cells,46258
chambeshi_are,timed_endpoints,108088
chambeshi_are,wire_length_um,3.98856e+06
