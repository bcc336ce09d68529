name,figure,value
drfm,bench_latency_cycles,16
drfm,bench_throughput_msps,120
drfm,bench_virus_end_ns,36631.9
drfm,bench_virus_start_ns,2533.2
drfm,bench_workload_end_ns,66026.5
drfm,bench_workload_start_ns,2016.6
drfm,cell_area_um2,1.09895e+06
drfm,core_area_um2,4.36091e+06
drfm,die_area_um2,4.45454e+06
drfm,excepted_endpoints,4026
drfm,exceptions,16
drfm,hold_slack_ns,0.101366
drfm,max_delays_ns,48.333
drfm,period_ns,8.333
drfm,power_mw,131.451
drfm,setup_slack_ns,0.166492
drfm,synth_cells,70968
drfm,timed_endpoints,25206
drfm,wire_length_um,4.07856e+06
drfm_eco,bench_latency_cycles,16
drfm_eco,bench_throughput_msps,120
drfm_eco,bench_virus_end_ns,36631.9
drfm_eco,bench_virus_start_ns,2533.2
drfm_eco,bench_workload_end_ns,66026.5
drfm_eco,bench_workload_start_ns,2016.6
drfm_eco,cell_area_um2,1.09937e+06
drfm_eco,core_area_um2,4.36091e+06
drfm_eco,die_area_um2,4.45454e+06
drfm_eco,excepted_endpoints,4036
drfm_eco,exceptions,16
drfm_eco,hold_slack_ns,0.100581
drfm_eco,max_delays_ns,48.333
drfm_eco,period_ns,8.333
drfm_eco,power_mw,131.484
drfm_eco,setup_slack_ns,0.166235
drfm_eco,synth_cells,70915
drfm_eco,timed_endpoints,25224
drfm_eco,wire_length_um,4.08682e+06
