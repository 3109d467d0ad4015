name,figure,value
gnss_baseband,bench_acq_cycles_per_period,256
gnss_baseband,bench_power_from_ns,120488
gnss_baseband,bench_power_to_ns,136092
gnss_baseband,bench_power_track_load_pct,78.57
gnss_baseband,bench_track_load_pct,78.55
gnss_baseband,cell_area_um2,24499.5
gnss_baseband,cell_power_mw,33.6407
gnss_baseband,core_area_um2,61975
gnss_baseband,die_area_um2,64188.8
gnss_baseband,excepted_endpoints,2759
gnss_baseband,exceptions,22
gnss_baseband,hold_slack_ns,0.006501
gnss_baseband,max_delays_ns,1
gnss_baseband,period_ns,1
gnss_baseband,power_mw,52.8677
gnss_baseband,setup_slack_ns,0.011819
gnss_baseband,synth_cells,146794
gnss_baseband,timed_endpoints,146069
gnss_baseband,wire_length_um,1.15216e+06
gnss_baseband_eco1,bench_acq_cycles_per_period,256
gnss_baseband_eco1,bench_power_from_ns,120488
gnss_baseband_eco1,bench_power_to_ns,136092
gnss_baseband_eco1,bench_power_track_load_pct,78.57
gnss_baseband_eco1,bench_track_load_pct,78.56
gnss_baseband_eco1,cell_area_um2,23703
gnss_baseband_eco1,core_area_um2,61975
gnss_baseband_eco1,die_area_um2,64188.8
gnss_baseband_eco1,excepted_endpoints,2759
gnss_baseband_eco1,exceptions,22
gnss_baseband_eco1,hold_slack_ns,0.008205
gnss_baseband_eco1,max_delays_ns,1
gnss_baseband_eco1,period_ns,1
gnss_baseband_eco1,power_mw,106.985
gnss_baseband_eco1,setup_slack_ns,0.011603
gnss_baseband_eco1,synth_cells,141476
gnss_baseband_eco1,timed_endpoints,141536
gnss_baseband_eco1,wire_length_um,1.13556e+06
