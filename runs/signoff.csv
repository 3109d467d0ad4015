name,figure,value
gnss_baseband,bench_acq_cycles_per_period,256
gnss_baseband,bench_power_from_ns,120488
gnss_baseband,bench_power_to_ns,136092
gnss_baseband,bench_power_track_load_pct,78.57
gnss_baseband,bench_track_load_pct,78.56
gnss_baseband,cell_area_um2,23246.2
gnss_baseband,core_area_um2,61996.9
gnss_baseband,die_area_um2,64211.2
gnss_baseband,excepted_endpoints,2759
gnss_baseband,exceptions,22
gnss_baseband,hold_slack_ns,-0.012691
gnss_baseband,max_delays_ns,1
gnss_baseband,period_ns,1
gnss_baseband,power_mw,101.123
gnss_baseband,setup_slack_ns,-0.041544
gnss_baseband,synth_cells,140758
gnss_baseband,timed_endpoints,139245
gnss_baseband,wire_length_um,1.10428e+06
