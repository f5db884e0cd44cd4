name,figure,value
fbc,bench_cycles_per_block,8
fbc,bench_idle_end_ns,1875.5
fbc,bench_idle_start_ns,88.6
fbc,bench_lanes,8
fbc,bench_latency_cycles,20
fbc,bench_load_end_ns,3696.4
fbc,bench_load_start_ns,1296.4
fbc,cell_area_um2,8761.62
fbc,core_area_um2,37035.5
fbc,die_area_um2,38817.8
fbc,excepted_endpoints,246
fbc,exceptions,13
fbc,hold_slack_ns,0.001314
fbc,max_delays_ns,15.9375
fbc,period_ns,0.9375
fbc,power_mw,90.5018
fbc,setup_slack_ns,0.038429
fbc,synth_cells,43741
fbc,throughput_ratio,1
fbc,timed_endpoints,52772
fbc,wire_length_um,544366
