name,figure,value
jizera_sme,bench_cycles,17907
jizera_sme,bench_dropped_seeds,0
jizera_sme,bench_free_tile_drops,0
jizera_sme,bench_lanes,2
jizera_sme,bench_latency_cycles,60
jizera_sme,bench_seed_interval_cycles,6
jizera_sme,cell_area_um2,606445
jizera_sme,core_area_um2,9.11322e+06
jizera_sme,die_area_um2,9.14882e+06
jizera_sme,excepted_endpoints,348
jizera_sme,exceptions,16
jizera_sme,hold_slack_ns,0.037459
jizera_sme,latency_margin_cycles,0
jizera_sme,max_delays_ns,7.2727
jizera_sme,period_ns,7.2727
jizera_sme,power_mw,17.4177
jizera_sme,seed_interval_margin_cycles,0
jizera_sme,setup_slack_ns,0.128364
jizera_sme,synth_cells,16633
jizera_sme,timed_endpoints,23751
jizera_sme,wire_length_um,3.70526e+06
jizera_tile,bench_cycles,17907
jizera_tile,bench_dropped_seeds,0
jizera_tile,bench_lanes,2
jizera_tile,bench_latency_cycles,60
jizera_tile,bench_seed_interval_cycles,6
jizera_tile,cell_area_um2,848366
jizera_tile,core_area_um2,1.29919e+06
jizera_tile,die_area_um2,1.31882e+06
jizera_tile,excepted_endpoints,0
jizera_tile,exceptions,5
jizera_tile,hold_slack_ns,0.032489
jizera_tile,period_ns,7.2727
jizera_tile,power_mw,8.59964
jizera_tile,setup_slack_ns,0.210401
jizera_tile,synth_cells,32680
jizera_tile,timed_endpoints,24322
jizera_tile,wire_length_um,3.17998e+06
