name,figure,value
grind_tile,bench_final_layer_cycles,3908
grind_tile,bench_grind_nonces_per_kcycle,666.7
grind_tile,cell_area_um2,3693.19
grind_tile,core_area_um2,6529.64
grind_tile,die_area_um2,6890.99
grind_tile,excepted_endpoints,0
grind_tile,exceptions,4
grind_tile,hold_slack_ns,0.008681
grind_tile,period_ns,0.8
grind_tile,power_mw,23.1428
grind_tile,setup_slack_ns,0.026245
grind_tile,synth_cells,21351
grind_tile,timed_endpoints,16504
grind_tile,wire_length_um,224488
grind_tile_trial,bench_final_layer_cycles,3908
grind_tile_trial,bench_grind_nonces_per_kcycle,666.7
grind_tile_trial,cell_area_um2,3693.19
grind_tile_trial,core_area_um2,6529.64
grind_tile_trial,die_area_um2,6890.99
grind_tile_trial,excepted_endpoints,0
grind_tile_trial,exceptions,4
grind_tile_trial,hold_slack_ns,0.008681
grind_tile_trial,period_ns,0.8
grind_tile_trial,power_mw,23.1434
grind_tile_trial,setup_slack_ns,0.026245
grind_tile_trial,synth_cells,21351
grind_tile_trial,timed_endpoints,16504
grind_tile_trial,wire_length_um,224492
madrone_fri,bench_final_layer_cycles,3908
madrone_fri,bench_grind_nonces_per_kcycle,666.7
madrone_fri,cell_area_um2,3926.41
madrone_fri,core_area_um2,94147.8
madrone_fri,die_area_um2,95536.6
madrone_fri,excepted_endpoints,890
madrone_fri,exceptions,22
madrone_fri,grind_mnonces_per_s,833.375
madrone_fri,hold_slack_ns,0.00933
madrone_fri,max_delays_ns,15.8
madrone_fri,period_ns,0.8
madrone_fri,power_mw,225.08
madrone_fri,setup_slack_ns,0.056789
madrone_fri,synth_cells,14213
madrone_fri,timed_endpoints,20882
madrone_fri,wire_length_um,330183
madrone_fri_eco,bench_final_layer_cycles,3908
madrone_fri_eco,bench_grind_nonces_per_kcycle,666.7
madrone_fri_eco,cell_area_um2,3646.34
madrone_fri_eco,core_area_um2,94147.8
madrone_fri_eco,die_area_um2,95536.6
madrone_fri_eco,excepted_endpoints,834
madrone_fri_eco,exceptions,22
madrone_fri_eco,hold_slack_ns,0.01305
madrone_fri_eco,max_delays_ns,15.8888
madrone_fri_eco,period_ns,0.8888
madrone_fri_eco,power_mw,228.694
madrone_fri_eco,setup_slack_ns,0.067757
madrone_fri_eco,synth_cells,15276
madrone_fri_eco,timed_endpoints,19996
madrone_fri_eco,wire_length_um,331027
madrone_fri_metal,bench_final_layer_cycles,3908
madrone_fri_metal,bench_grind_nonces_per_kcycle,666.7
madrone_fri_metal,cell_area_um2,4103.79
madrone_fri_metal,core_area_um2,94147.8
madrone_fri_metal,die_area_um2,95536.6
madrone_fri_metal,excepted_endpoints,888
madrone_fri_metal,exceptions,22
madrone_fri_metal,grind_mnonces_per_s,833.375
madrone_fri_metal,hold_slack_ns,0.013374
madrone_fri_metal,max_delays_ns,15.8
madrone_fri_metal,period_ns,0.8
madrone_fri_metal,power_mw,224.966
madrone_fri_metal,setup_slack_ns,0.073217
madrone_fri_metal,synth_cells,14317
madrone_fri_metal,timed_endpoints,20882
madrone_fri_metal,wire_length_um,327789
madrone_fri_trial,bench_final_layer_cycles,3908
madrone_fri_trial,bench_grind_nonces_per_kcycle,666.7
madrone_fri_trial,cell_area_um2,3926.41
madrone_fri_trial,core_area_um2,94147.8
madrone_fri_trial,die_area_um2,95536.6
madrone_fri_trial,excepted_endpoints,890
madrone_fri_trial,exceptions,22
madrone_fri_trial,grind_mnonces_per_s,833.375
madrone_fri_trial,hold_slack_ns,0.00933
madrone_fri_trial,max_delays_ns,15.8
madrone_fri_trial,period_ns,0.8
madrone_fri_trial,power_mw,225.08
madrone_fri_trial,setup_slack_ns,0.056789
madrone_fri_trial,synth_cells,14213
madrone_fri_trial,timed_endpoints,20882
madrone_fri_trial,wire_length_um,330183
