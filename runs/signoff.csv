name,figure,value
inverse_engine,bench_carrier_cycles,952138
inverse_engine,bench_mbist_cycles,2720
inverse_engine,cell_area_um2,1404.26
inverse_engine,core_area_um2,71882
inverse_engine,die_area_um2,76890
inverse_engine,excepted_endpoints,2648
inverse_engine,exceptions,26
inverse_engine,hold_slack_ns,0.007848
inverse_engine,max_delays_ns,10.9042
inverse_engine,period_ns,0.9042
inverse_engine,power_mw,175.918
inverse_engine,setup_slack_ns,0.168653
inverse_engine,synth_cells,5848
inverse_engine,timed_endpoints,21824
inverse_engine,wire_length_um,144276
inverse_engine_eco,bench_carrier_cycles,952138
inverse_engine_eco,bench_mbist_cycles,2720
inverse_engine_eco,cell_area_um2,1404.26
inverse_engine_eco,core_area_um2,71882
inverse_engine_eco,die_area_um2,76890
inverse_engine_eco,excepted_endpoints,2664
inverse_engine_eco,exceptions,28
inverse_engine_eco,hold_slack_ns,0.004128
inverse_engine_eco,max_delays_ns,10.9042
inverse_engine_eco,period_ns,0.9042
inverse_engine_eco,power_mw,175.92
inverse_engine_eco,setup_slack_ns,0.16866
inverse_engine_eco,synth_cells,5898
inverse_engine_eco,timed_endpoints,21836
inverse_engine_eco,wire_length_um,144520
inverse_tile,bench_carrier_cycles,952138
inverse_tile,bench_mbist_cycles,2720
inverse_tile,cell_area_um2,3854.34
inverse_tile,core_area_um2,6580.83
inverse_tile,die_area_um2,9876.14
inverse_tile,excepted_endpoints,0
inverse_tile,exceptions,6
inverse_tile,hold_slack_ns,0.005976
inverse_tile,period_ns,0.9042
inverse_tile,power_mw,35.0059
inverse_tile,setup_slack_ns,0.033011
inverse_tile,synth_cells,22294
inverse_tile,timed_endpoints,35694
inverse_tile,wire_length_um,160924
seed_engine,bench_carrier_cycles,952138
seed_engine,bench_mbist_cycles,2720
seed_engine,cell_area_um2,1872.64
seed_engine,core_area_um2,6368.54
seed_engine,die_area_um2,6718.46
seed_engine,excepted_endpoints,0
seed_engine,exceptions,6
seed_engine,hold_slack_ns,0.009418
seed_engine,period_ns,0.9042
seed_engine,power_mw,31.3519
seed_engine,setup_slack_ns,0.032254
seed_engine,synth_cells,10720
seed_engine,timed_endpoints,18983
seed_engine,wire_length_um,77138.3
