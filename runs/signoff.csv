name,figure,value
dce,bench_combine_sustained_pct,99.5
dce,bench_dispatch_latency_cycles,3
dce,cell_area_um2,8778.88
dce,core_area_um2,32543.9
dce,die_area_um2,34215.8
dce,excepted_endpoints,1076
dce,exceptions,14
dce,hold_slack_ns,0.00909
dce,max_delays_ns,0.909
dce,period_ns,0.909
dce,power_mw,91.4325
dce,setup_slack_ns,0.055323
dce,synth_cells,47380
dce,timed_endpoints,52634
dce,wire_length_um,657765
dce_1g2,bench_combine_sustained_pct,99.5
dce_1g2,bench_dispatch_latency_cycles,3
dce_1g2,cell_area_um2,8959.44
dce_1g2,core_area_um2,32543.9
dce_1g2,die_area_um2,34215.8
dce_1g2,excepted_endpoints,1076
dce_1g2,exceptions,14
dce_1g2,hold_slack_ns,0.013494
dce_1g2,max_delays_ns,0.833
dce_1g2,period_ns,0.833
dce_1g2,power_mw,100.891
dce_1g2,setup_slack_ns,0.011548
dce_1g2,synth_cells,47380
dce_1g2,timed_endpoints,52634
dce_1g2,wire_length_um,646792
dce_1g2_eco,bench_combine_sustained_pct,99.5
dce_1g2_eco,bench_dispatch_latency_cycles,3
dce_1g2_eco,cell_area_um2,8862.28
dce_1g2_eco,core_area_um2,32543.9
dce_1g2_eco,die_area_um2,34215.8
dce_1g2_eco,excepted_endpoints,1060
dce_1g2_eco,exceptions,14
dce_1g2_eco,hold_slack_ns,0.01174
dce_1g2_eco,max_delays_ns,0.833
dce_1g2_eco,period_ns,0.833
dce_1g2_eco,power_mw,100.646
dce_1g2_eco,setup_slack_ns,0.017855
dce_1g2_eco,synth_cells,46823
dce_1g2_eco,timed_endpoints,52378
dce_1g2_eco,wire_length_um,645306
dce_eco,bench_combine_sustained_pct,99.5
dce_eco,bench_dispatch_latency_cycles,3
dce_eco,cell_area_um2,8820.7
dce_eco,core_area_um2,32543.9
dce_eco,die_area_um2,34215.8
dce_eco,excepted_endpoints,1060
dce_eco,exceptions,14
dce_eco,hold_slack_ns,0.01375
dce_eco,max_delays_ns,0.909
dce_eco,period_ns,0.909
dce_eco,power_mw,91.7847
dce_eco,setup_slack_ns,0.043656
dce_eco,synth_cells,47248
dce_eco,timed_endpoints,52378
dce_eco,wire_length_um,659628
dce_eco2,bench_combine_sustained_pct,99.5
dce_eco2,bench_dispatch_latency_cycles,3
dce_eco2,cell_area_um2,8820.78
dce_eco2,core_area_um2,32543.9
dce_eco2,die_area_um2,34215.8
dce_eco2,excepted_endpoints,1060
dce_eco2,exceptions,14
dce_eco2,hold_slack_ns,0.01375
dce_eco2,max_delays_ns,0.909
dce_eco2,period_ns,0.909
dce_eco2,power_mw,91.7847
dce_eco2,setup_slack_ns,0.043588
dce_eco2,synth_cells,46754
dce_eco2,timed_endpoints,52378
dce_eco2,wire_length_um,659634
dce_eco3,bench_combine_sustained_pct,99.5
dce_eco3,bench_dispatch_latency_cycles,3
dce_eco3,cell_area_um2,8821.22
dce_eco3,core_area_um2,32543.9
dce_eco3,die_area_um2,34215.8
dce_eco3,excepted_endpoints,1060
dce_eco3,exceptions,14
dce_eco3,hold_slack_ns,0.01375
dce_eco3,max_delays_ns,0.909
dce_eco3,period_ns,0.909
dce_eco3,power_mw,91.7847
dce_eco3,setup_slack_ns,0.043559
dce_eco3,synth_cells,46823
dce_eco3,timed_endpoints,52378
dce_eco3,wire_length_um,659645
