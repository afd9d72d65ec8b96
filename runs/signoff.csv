name,figure,value
dpd_branch,bench_corr_cycles_per_sample,2
dpd_branch,bench_lane_samples_per_cycle,1
dpd_branch,bench_latency_cycles,23
dpd_branch,bench_latency_spread_cycles,0
dpd_branch,cell_area_um2,3576.42
dpd_branch,core_area_um2,11125.2
dpd_branch,die_area_um2,11750
dpd_branch,excepted_endpoints,68
dpd_branch,exceptions,6
dpd_branch,hold_slack_ns,-0.015817
dpd_branch,multicycles,-1
dpd_branch,period_ns,1
dpd_branch,power_mw,77.9994
dpd_branch,setup_slack_ns,-0.020732
dpd_branch,synth_cells,18701
dpd_branch,timed_endpoints,17304
dpd_branch,wire_length_um,180914
