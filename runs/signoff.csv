name,figure,value
inverse_engine,bench_carrier_cycles,952138
inverse_engine,bench_mbist_cycles,2720
inverse_engine,cell_area_um2,1586.14
inverse_engine,core_area_um2,71882
inverse_engine,die_area_um2,76890
inverse_engine,excepted_endpoints,4652
inverse_engine,exceptions,23
inverse_engine,hold_slack_ns,0.008815
inverse_engine,max_delays_ns,10.9042
inverse_engine,period_ns,0.9042
inverse_engine,power_mw,203.749
inverse_engine,setup_slack_ns,0.110573
inverse_engine,synth_cells,5985
inverse_engine,timed_endpoints,21826
inverse_engine,wire_length_um,140754
inverse_tile,bench_carrier_cycles,952138
inverse_tile,bench_mbist_cycles,2720
inverse_tile,cell_area_um2,3776.13
inverse_tile,core_area_um2,6646.15
inverse_tile,die_area_um2,9943.33
inverse_tile,excepted_endpoints,0
inverse_tile,exceptions,6
inverse_tile,hold_slack_ns,0.006366
inverse_tile,period_ns,0.9042
inverse_tile,power_mw,41.5448
inverse_tile,setup_slack_ns,0.036594
inverse_tile,synth_cells,22543
inverse_tile,timed_endpoints,35634
inverse_tile,wire_length_um,156323
seed_engine,bench_carrier_cycles,952138
seed_engine,bench_mbist_cycles,2720
seed_engine,cell_area_um2,1801.97
seed_engine,core_area_um2,6368.54
seed_engine,die_area_um2,6718.46
seed_engine,excepted_endpoints,0
seed_engine,exceptions,6
seed_engine,hold_slack_ns,0.004562
seed_engine,period_ns,0.9042
seed_engine,power_mw,32.7573
seed_engine,setup_slack_ns,0.032999
seed_engine,synth_cells,10739
seed_engine,timed_endpoints,18943
seed_engine,wire_length_um,77433
