name,figure,value
torun_iq,bench_dependent_issue_gap_cycles,1
torun_iq,bench_dispatch_to_issue_cycles,4
torun_iq,bench_issue_per_cycle,4
torun_iq,bench_throttle_latency_cycles,3
torun_iq,cell_area_um2,8740.14
torun_iq,core_area_um2,19284.9
torun_iq,die_area_um2,20538.6
torun_iq,excepted_endpoints,1216
torun_iq,exceptions,18
torun_iq,hold_slack_ns,0.012712
torun_iq,max_delays_ns,1.176
torun_iq,period_ns,1.176
torun_iq,power_mw,58.9959
torun_iq,setup_slack_ns,0.01742
torun_iq,synth_cells,54534
torun_iq,timed_endpoints,25380
torun_iq,wire_length_um,701403
torun_iq64,bench_dependent_issue_gap_cycles,1
torun_iq64,bench_dispatch_to_issue_cycles,4
torun_iq64,bench_issue_per_cycle,4
torun_iq64,bench_throttle_latency_cycles,3
torun_iq64,cell_area_um2,11728.4
torun_iq64,core_area_um2,24660
torun_iq64,die_area_um2,26075.1
torun_iq64,excepted_endpoints,1220
torun_iq64,exceptions,18
torun_iq64,hold_slack_ns,0.012341
torun_iq64,max_delays_ns,1.176
torun_iq64,period_ns,1.176
torun_iq64,power_mw,64.3228
torun_iq64,setup_slack_ns,0.00584
torun_iq64,synth_cells,73356
torun_iq64,timed_endpoints,32672
torun_iq64,wire_length_um,999732
torun_iq64_eco1,bench_dependent_issue_gap_cycles,1
torun_iq64_eco1,bench_dispatch_to_issue_cycles,4
torun_iq64_eco1,bench_issue_per_cycle,4
torun_iq64_eco1,bench_throttle_latency_cycles,3
torun_iq64_eco1,cell_area_um2,11845.1
torun_iq64_eco1,core_area_um2,24660
torun_iq64_eco1,die_area_um2,26075.1
torun_iq64_eco1,excepted_endpoints,1220
torun_iq64_eco1,exceptions,18
torun_iq64_eco1,hold_slack_ns,0.012341
torun_iq64_eco1,max_delays_ns,1.176
torun_iq64_eco1,period_ns,1.176
torun_iq64_eco1,power_mw,64.326
torun_iq64_eco1,setup_slack_ns,0.004698
torun_iq64_eco1,synth_cells,73356
torun_iq64_eco1,timed_endpoints,32672
torun_iq64_eco1,wire_length_um,1.00046e+06
torun_iq64_eco2,bench_dependent_issue_gap_cycles,1
torun_iq64_eco2,bench_dispatch_to_issue_cycles,4
torun_iq64_eco2,bench_force_latency_cycles,3
torun_iq64_eco2,bench_issue_per_cycle,4
torun_iq64_eco2,bench_throttle_latency_cycles,3
torun_iq64_eco2,cell_area_um2,11845.1
torun_iq64_eco2,core_area_um2,24660
torun_iq64_eco2,die_area_um2,26075.1
torun_iq64_eco2,excepted_endpoints,1224
torun_iq64_eco2,exceptions,18
torun_iq64_eco2,hold_slack_ns,0.012341
torun_iq64_eco2,max_delays_ns,1.176
torun_iq64_eco2,period_ns,1.176
torun_iq64_eco2,power_mw,64.3277
torun_iq64_eco2,setup_slack_ns,0.006387
torun_iq64_eco2,synth_cells,73552
torun_iq64_eco2,timed_endpoints,32676
torun_iq64_eco2,wire_length_um,1.00059e+06
torun_iq_eco1,bench_dependent_issue_gap_cycles,1
torun_iq_eco1,bench_dispatch_to_issue_cycles,4
torun_iq_eco1,bench_issue_per_cycle,4
torun_iq_eco1,bench_throttle_latency_cycles,3
torun_iq_eco1,cell_area_um2,8744.38
torun_iq_eco1,core_area_um2,19284.9
torun_iq_eco1,die_area_um2,20538.6
torun_iq_eco1,excepted_endpoints,1220
torun_iq_eco1,exceptions,18
torun_iq_eco1,hold_slack_ns,0.012718
torun_iq_eco1,max_delays_ns,1.176
torun_iq_eco1,period_ns,1.176
torun_iq_eco1,power_mw,58.9978
torun_iq_eco1,setup_slack_ns,0.018382
torun_iq_eco1,synth_cells,54950
torun_iq_eco1,timed_endpoints,25384
torun_iq_eco1,wire_length_um,701743
