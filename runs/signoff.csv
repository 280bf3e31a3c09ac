name,figure,value
pcu,bench_latency_cycles,9
pcu,bench_throughput_mpps,1000
pcu,cell_area_um2,8766.08
pcu,core_area_um2,18838
pcu,die_area_um2,20552.3
pcu,excepted_endpoints,652
pcu,exceptions,14
pcu,hold_slack_ns,0.006461
pcu,max_delays_ns,1
pcu,period_ns,1
pcu,power_mw,78.566
pcu,setup_slack_ns,0.024328
pcu,synth_cells,47261
pcu,timed_endpoints,34136
pcu,wire_length_um,560757
