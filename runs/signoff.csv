name,figure,value
fsync,bench_est_latency_cycles,203
fsync,bench_sample_rate_msps,275.03
fsync,cell_area_um2,15774.3
fsync,core_area_um2,57480.7
fsync,die_area_um2,59628.2
fsync,excepted_endpoints,1905
fsync,exceptions,24
fsync,hold_slack_ns,0.002813
fsync,max_delays_ns,25.727
fsync,period_ns,0.909
fsync,power_mw,152.206
fsync,setup_slack_ns,0.047321
fsync,synth_cells,83041
fsync,timed_endpoints,90921
fsync,wire_length_um,888258
