name,figure,value
tongs_cse,bench_overlap_end_ns,2694.5
tongs_cse,bench_overlap_start_ns,1654.5
tongs_cse,bench_swap_cycles,1052
tongs_cse,cell_area_um2,26399.2
tongs_cse,core_area_um2,69232.9
tongs_cse,die_area_um2,71573.4
tongs_cse,excepted_endpoints,36625
tongs_cse,exceptions,11
tongs_cse,hold_slack_ns,0.003667
tongs_cse,max_delays_ns,1
tongs_cse,period_ns,1
tongs_cse,power_mw,167.826
tongs_cse,setup_slack_ns,0.016334
tongs_cse,synth_cells,109533
tongs_cse,timed_endpoints,147836
tongs_cse,wire_length_um,2.37461e+06
