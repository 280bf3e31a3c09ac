name,figure,value
pcu,bench_latency_cycles,9
pcu,bench_throughput_mpps,1000
pcu,cell_area_um2,8794.29
pcu,core_area_um2,18838
pcu,die_area_um2,20552.3
pcu,excepted_endpoints,652
pcu,exceptions,13
pcu,hold_slack_ns,0.005963
pcu,max_delays_ns,1
pcu,period_ns,1
pcu,power_mw,79.0801
pcu,setup_slack_ns,0.012461
pcu,synth_cells,47376
pcu,timed_endpoints,42162
pcu,wire_length_um,575269
