name,figure,value
fsync,bench_est_latency_cycles,203
fsync,bench_sample_rate_msps,275.03
fsync,cell_area_um2,15366.1
fsync,core_area_um2,57480.7
fsync,die_area_um2,59628.2
fsync,excepted_endpoints,1703
fsync,exceptions,21
fsync,hold_slack_ns,0.009813
fsync,max_delays_ns,25.727
fsync,period_ns,0.909
fsync,power_mw,150.33
fsync,setup_slack_ns,0.025702
fsync,synth_cells,83041
fsync,timed_endpoints,112422
fsync,wire_length_um,891658
fsync_eco1,bench_est_latency_cycles,203
fsync_eco1,bench_sample_rate_msps,275.03
fsync_eco1,cell_area_um2,15419
fsync_eco1,core_area_um2,57480.7
fsync_eco1,die_area_um2,59628.2
fsync_eco1,excepted_endpoints,1703
fsync_eco1,exceptions,21
fsync_eco1,hold_slack_ns,0.00981
fsync_eco1,max_delays_ns,25.727
fsync_eco1,period_ns,0.909
fsync_eco1,power_mw,150.473
fsync_eco1,setup_slack_ns,0.025663
fsync_eco1,synth_cells,83269
fsync_eco1,timed_endpoints,112782
fsync_eco1,wire_length_um,896410
fsync_eco2,bench_est_latency_cycles,203
fsync_eco2,bench_sample_rate_msps,275.03
fsync_eco2,cell_area_um2,16652.1
fsync_eco2,core_area_um2,57480.7
fsync_eco2,die_area_um2,59628.2
fsync_eco2,excepted_endpoints,1705
fsync_eco2,exceptions,21
fsync_eco2,hold_slack_ns,0.004282
fsync_eco2,max_delays_ns,25.727
fsync_eco2,period_ns,0.909
fsync_eco2,power_mw,151.534
fsync_eco2,setup_slack_ns,0.030284
fsync_eco2,synth_cells,89223
fsync_eco2,timed_endpoints,120639
fsync_eco2,wire_length_um,1.00076e+06
fsync_eco3,bench_est_latency_cycles,203
fsync_eco3,bench_sample_rate_msps,275.03
fsync_eco3,cell_area_um2,16633
fsync_eco3,core_area_um2,57480.7
fsync_eco3,die_area_um2,59628.2
fsync_eco3,excepted_endpoints,1705
fsync_eco3,exceptions,21
fsync_eco3,hold_slack_ns,0.01143
fsync_eco3,max_delays_ns,25.727
fsync_eco3,period_ns,0.909
fsync_eco3,power_mw,151.354
fsync_eco3,setup_slack_ns,0.031944
fsync_eco3,synth_cells,89410
fsync_eco3,timed_endpoints,120648
fsync_eco3,wire_length_um,980499
