name,figure,value
csm_part,bench_part_first_weight_cycles,17
csm_part,bench_part_weights_per_kcycle,2000
csm_part,cell_area_um2,5677.01
csm_part,core_area_um2,14475
csm_part,die_area_um2,15009.8
csm_part,excepted_endpoints,20
csm_part,exceptions,6
csm_part,hold_slack_ns,0.008745
csm_part,period_ns,0.90422
csm_part,power_mw,44.7558
csm_part,setup_slack_ns,0.027288
csm_part,synth_cells,35940
csm_part,timed_endpoints,22298
csm_part,wire_length_um,196796
