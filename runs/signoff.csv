name,figure,value
csm_part,bench_part_first_weight_cycles,17
csm_part,bench_part_weights_per_kcycle,2000
csm_part,cell_area_um2,5448.63
csm_part,core_area_um2,14475
csm_part,die_area_um2,15009.8
csm_part,excepted_endpoints,20
csm_part,exceptions,6
csm_part,hold_slack_ns,0.005132
csm_part,period_ns,0.90422
csm_part,power_mw,44.6048
csm_part,setup_slack_ns,0.027875
csm_part,synth_cells,35672
csm_part,timed_endpoints,23082
csm_part,wire_length_um,203089
csm_top,bench_first_weight_cycles,20
csm_top,bench_weights_per_kcycle,8000
csm_top,cell_area_um2,3798.34
csm_top,core_area_um2,78114.5
csm_top,die_area_um2,78980.6
csm_top,excepted_endpoints,124
csm_top,exceptions,13
csm_top,hold_slack_ns,0.008271
csm_top,max_delays_ns,0.90422
csm_top,period_ns,0.90422
csm_top,power_mw,203.07
csm_top,setup_slack_ns,0.005189
csm_top,synth_cells,17693
csm_top,timed_endpoints,16268
csm_top,wire_length_um,261349
