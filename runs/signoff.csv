name,figure,value
vtu,bench_cycles,13236
vtu,bench_steps_per_kcycle,12619
vtu,cell_area_um2,19194.3
vtu,core_area_um2,260705
vtu,die_area_um2,263049
vtu,excepted_endpoints,0
vtu,exceptions,1
vtu,hold_slack_ns,0.008406
vtu,period_ns,0.8333
vtu,power_mw,476.53
vtu,setup_slack_ns,0.004026
vtu,synth_cells,77067
vtu,timed_endpoints,113624
vtu,wire_length_um,1.64807e+06
vtu_final,bench_cycles,18913
vtu_final,bench_early_exit_cycles,5
vtu_final,bench_steps_per_kcycle,12454
vtu_final,cell_area_um2,18303.1
vtu_final,core_area_um2,260705
vtu_final,die_area_um2,263049
vtu_final,excepted_endpoints,0
vtu_final,exceptions,1
vtu_final,hold_slack_ns,0.011527
vtu_final,period_ns,0.8333
vtu_final,power_mw,481.508
vtu_final,setup_slack_ns,0.015056
vtu_final,synth_cells,77403
vtu_final,timed_endpoints,114770
vtu_final,wire_length_um,1.73178e+06
vtu_lane,bench_cycles,13236
vtu_lane,bench_steps_per_kcycle,12619
vtu_lane,cell_area_um2,11268.6
vtu_lane,core_area_um2,23036.9
vtu_lane,die_area_um2,23699.9
vtu_lane,excepted_endpoints,0
vtu_lane,exceptions,1
vtu_lane,hold_slack_ns,0.011432
vtu_lane,period_ns,0.8333
vtu_lane,power_mw,57.4415
vtu_lane,setup_slack_ns,0.030782
vtu_lane,synth_cells,55543
vtu_lane,timed_endpoints,56856
vtu_lane,wire_length_um,558076
vtu_lane_final,bench_cycles,18913
vtu_lane_final,bench_early_exit_cycles,5
vtu_lane_final,bench_steps_per_kcycle,12454
vtu_lane_final,cell_area_um2,11540.7
vtu_lane_final,core_area_um2,23036.9
vtu_lane_final,die_area_um2,23699.9
vtu_lane_final,excepted_endpoints,0
vtu_lane_final,exceptions,1
vtu_lane_final,hold_slack_ns,0.01006
vtu_lane_final,period_ns,0.8333
vtu_lane_final,power_mw,58.3634
vtu_lane_final,setup_slack_ns,0.022705
vtu_lane_final,synth_cells,58994
vtu_lane_final,timed_endpoints,60036
vtu_lane_final,wire_length_um,560820
