name,figure,value
ipm,bench_context_updates_pct,100
ipm,bench_result_latency_turns,1.45
ipm,bench_slots_per_turn,330
ipm,bench_veto_latency_cycles,9.74
ipm,cell_area_um2,1.65813e+06
ipm,core_area_um2,4.67442e+06
ipm,die_area_um2,4.74055e+06
ipm,excepted_endpoints,3788
ipm,exceptions,30
ipm,hold_slack_ns,0.043218
ipm,max_delays_ns,80.56
ipm,period_ns,8.005
ipm,power_mw,112.129
ipm,setup_slack_ns,0.064906
ipm,synth_cells,77830
ipm,timed_endpoints,50894
ipm,wire_length_um,5.77246e+06
ipm_eco1,bench_context_updates_pct,100
ipm_eco1,bench_result_latency_turns,1.45
ipm_eco1,bench_slots_per_turn,330
ipm_eco1,bench_veto_latency_cycles,9.74
ipm_eco1,cell_area_um2,1.76227e+06
ipm_eco1,core_area_um2,4.67442e+06
ipm_eco1,die_area_um2,4.74055e+06
ipm_eco1,excepted_endpoints,3592
ipm_eco1,exceptions,30
ipm_eco1,hold_slack_ns,0.0403
ipm_eco1,max_delays_ns,74
ipm_eco1,period_ns,8.005
ipm_eco1,power_mw,159.819
ipm_eco1,setup_slack_ns,0.056531
ipm_eco1,synth_cells,86660
ipm_eco1,timed_endpoints,50295
ipm_eco1,wire_length_um,6.16261e+06
