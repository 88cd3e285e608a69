name,figure,value
hog,bench_columns,4
hog,bench_cycles_per_block,238.24
hog,block_cycles_x_columns,952.96
hog,cell_area_um2,1.11767e+06
hog,core_area_um2,3.18464e+06
hog,die_area_um2,3.26339e+06
hog,excepted_endpoints,5
hog,exceptions,7
hog,hold_slack_ns,0.041674
hog,max_delays_ns,8.51
hog,period_ns,8.51
hog,power_mw,53.6903
hog,setup_slack_ns,0.206113
hog,synth_cells,97178
hog,timed_endpoints,36731
hog,wire_length_um,4.44172e+06
