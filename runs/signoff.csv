name,figure,value
inverse_engine,bench_carrier_cycles,952138
inverse_engine,bench_mbist_cycles,2727
inverse_engine,cell_area_um2,1443.7
inverse_engine,core_area_um2,71882
inverse_engine,die_area_um2,76890
inverse_engine,excepted_endpoints,364
inverse_engine,exceptions,27
inverse_engine,hold_slack_ns,0.006363
inverse_engine,max_delays_ns,10.8138
inverse_engine,period_ns,0.8138
inverse_engine,power_mw,106.206
inverse_engine,setup_slack_ns,0.057615
inverse_engine,synth_cells,5884
inverse_engine,timed_endpoints,21856
inverse_engine,wire_length_um,142562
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
inverse_tile,bench_mbist_cycles,2726
inverse_tile,cell_area_um2,4104.39
inverse_tile,core_area_um2,6580.83
inverse_tile,die_area_um2,9876.14
inverse_tile,excepted_endpoints,0
inverse_tile,exceptions,6
inverse_tile,hold_slack_ns,0.008255
inverse_tile,period_ns,0.8138
inverse_tile,power_mw,20.6079
inverse_tile,setup_slack_ns,0.02036
inverse_tile,synth_cells,23090
inverse_tile,timed_endpoints,35718
inverse_tile,wire_length_um,159805
seed_engine,bench_carrier_cycles,952138
seed_engine,bench_mbist_cycles,2726
seed_engine,cell_area_um2,1962.69
seed_engine,core_area_um2,6368.54
seed_engine,die_area_um2,6718.46
seed_engine,excepted_endpoints,0
seed_engine,exceptions,6
seed_engine,hold_slack_ns,0.00866
seed_engine,period_ns,0.8138
seed_engine,power_mw,18.685
seed_engine,setup_slack_ns,0.022164
seed_engine,synth_cells,10901
seed_engine,timed_endpoints,19007
seed_engine,wire_length_um,78014.7
