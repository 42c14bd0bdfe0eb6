name,figure,value
fdlm,bench_lanes,3
fdlm,bench_latency_cycles,31
fdlm,bench_poles,126
fdlm,bench_step_cycles,262
fdlm,cell_area_um2,294209
fdlm,core_area_um2,9.45036e+06
fdlm,die_area_um2,9.65303e+06
fdlm,excepted_endpoints,702
fdlm,exceptions,24
fdlm,hold_slack_ns,0.116184
fdlm,max_delays_ns,7.4
fdlm,period_ns,7.407
fdlm,pole_capacity_shortfall,0
fdlm,power_mw,99.3792
fdlm,setup_slack_ns,0.268577
fdlm,synth_cells,4402
fdlm,timed_endpoints,11873
fdlm,wire_length_um,2.57796e+06
fdlm_eco,bench_lanes,3
fdlm_eco,bench_latency_cycles,27
fdlm_eco,bench_poles,126
fdlm_eco,bench_step_cycles,266
fdlm_eco,cell_area_um2,312959
fdlm_eco,core_area_um2,9.45036e+06
fdlm_eco,die_area_um2,9.65303e+06
fdlm_eco,excepted_endpoints,698
fdlm_eco,exceptions,24
fdlm_eco,hold_slack_ns,0.111221
fdlm_eco,max_delays_ns,7.4
fdlm_eco,period_ns,7.407
fdlm_eco,pole_capacity_shortfall,0
fdlm_eco,power_mw,125.587
fdlm_eco,setup_slack_ns,0.169601
fdlm_eco,synth_cells,4391
fdlm_eco,timed_endpoints,11849
fdlm_eco,wire_length_um,2.55165e+06
fdlm_part,bench_lanes,3
fdlm_part,bench_latency_cycles,31
fdlm_part,bench_poles,126
fdlm_part,bench_step_cycles,262
fdlm_part,cell_area_um2,1.03229e+06
fdlm_part,core_area_um2,1.9901e+06
fdlm_part,die_area_um2,2.02424e+06
fdlm_part,excepted_endpoints,0
fdlm_part,exceptions,2
fdlm_part,hold_slack_ns,0.031154
fdlm_part,period_ns,7.407
fdlm_part,power_mw,20.8859
fdlm_part,setup_slack_ns,0.117573
fdlm_part,synth_cells,93657
fdlm_part,timed_endpoints,38370
fdlm_part,wire_length_um,3.96135e+06
