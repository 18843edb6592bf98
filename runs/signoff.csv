name,figure,value
jizera_tile,bench_cycles,17907
jizera_tile,bench_dropped_seeds,0
jizera_tile,bench_lanes,2
jizera_tile,bench_latency_cycles,60
jizera_tile,bench_seed_interval_cycles,6
jizera_tile,cell_area_um2,824115
jizera_tile,core_area_um2,1.29106e+06
jizera_tile,die_area_um2,1.31064e+06
jizera_tile,excepted_endpoints,0
jizera_tile,exceptions,5
jizera_tile,hold_slack_ns,0.024439
jizera_tile,period_ns,7.2727
jizera_tile,power_mw,8.51689
jizera_tile,setup_slack_ns,-1.03058
jizera_tile,synth_cells,32491
jizera_tile,timed_endpoints,23338
jizera_tile,wire_length_um,3.28278e+06
