name,figure,value
grind_tile,bench_final_layer_cycles,3908
grind_tile,bench_grind_nonces_per_kcycle,666.7
grind_tile,cell_area_um2,3638.15
grind_tile,core_area_um2,6529.64
grind_tile,die_area_um2,6890.99
grind_tile,excepted_endpoints,0
grind_tile,exceptions,4
grind_tile,hold_slack_ns,0.008871
grind_tile,period_ns,0.8888
grind_tile,power_mw,23.5515
grind_tile,setup_slack_ns,0.02398
grind_tile,synth_cells,20264
grind_tile,timed_endpoints,16488
grind_tile,wire_length_um,228904
