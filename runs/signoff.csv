name,figure,value
dce,bench_combine_sustained_pct,99.5
dce,bench_dispatch_latency_cycles,3
dce,cell_area_um2,8820.54
dce,core_area_um2,32543.9
dce,die_area_um2,34215.8
dce,excepted_endpoints,1060
dce,exceptions,14
dce,hold_slack_ns,0.01375
dce,max_delays_ns,0.909
dce,period_ns,0.909
dce,power_mw,91.7841
dce,setup_slack_ns,0.043626
dce,synth_cells,47606
dce,timed_endpoints,52378
dce,wire_length_um,659515
