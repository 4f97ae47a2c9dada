name,figure,value
tongs_cse,bench_swap_cycles,1052
tongs_cse,cell_area_um2,26550.7
tongs_cse,core_area_um2,69232.9
tongs_cse,die_area_um2,71573.4
tongs_cse,hold_slack_ns,0.004152
tongs_cse,period_ns,1
tongs_cse,power_mw,128.222
tongs_cse,setup_slack_ns,0.037754
tongs_cse,synth_cells,109224
tongs_cse,wire_length_um,2.43206e+06
