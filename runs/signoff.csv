name,figure,value
vtu_lane,bench_cycles,13218
vtu_lane,bench_steps_per_kcycle,12619
vtu_lane,cell_area_um2,11142.3
vtu_lane,core_area_um2,22386
vtu_lane,die_area_um2,23037.9
vtu_lane,excepted_endpoints,0
vtu_lane,exceptions,1
vtu_lane,hold_slack_ns,0.000179
vtu_lane,period_ns,0.8333
vtu_lane,power_mw,57.5049
vtu_lane,setup_slack_ns,0.025744
vtu_lane,synth_cells,55920
vtu_lane,timed_endpoints,56856
vtu_lane,wire_length_um,531014
