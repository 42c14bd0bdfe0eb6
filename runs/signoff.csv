name,figure,value
fdlm,bench_lanes,3
fdlm,bench_latency_cycles,27
fdlm,bench_poles,126
fdlm,bench_step_cycles,266
fdlm,cell_area_um2,256471
fdlm,core_area_um2,9.33988e+06
fdlm,die_area_um2,9.54147e+06
fdlm,excepted_endpoints,698
fdlm,exceptions,24
fdlm,hold_slack_ns,-0.115788
fdlm,max_delays_ns,7.4
fdlm,period_ns,7.407
fdlm,pole_capacity_shortfall,0
fdlm,power_mw,19.1955
fdlm,setup_slack_ns,-1.2379
fdlm,synth_cells,4380
fdlm,timed_endpoints,11859
fdlm,wire_length_um,2.43628e+06
