name,figure,value
dpd_branch,bench_corr_cycles_per_sample,2
dpd_branch,bench_lane_samples_per_cycle,1
dpd_branch,bench_latency_cycles,23
dpd_branch,bench_latency_spread_cycles,0
dpd_branch,cell_area_um2,3490.44
dpd_branch,core_area_um2,11125.2
dpd_branch,die_area_um2,11750
dpd_branch,excepted_endpoints,68
dpd_branch,exceptions,6
dpd_branch,hold_slack_ns,-0.013625
dpd_branch,multicycles,-1
dpd_branch,period_ns,1
dpd_branch,power_mw,56.3308
dpd_branch,setup_slack_ns,-0.014115
dpd_branch,synth_cells,18653
dpd_branch,timed_endpoints,17320
dpd_branch,wire_length_um,178274
dpd_branch-taps2,bench_corr_cycles_per_sample,2
dpd_branch-taps2,bench_lane_samples_per_cycle,1
dpd_branch-taps2,bench_latency_cycles,23
dpd_branch-taps2,bench_latency_spread_cycles,0
dpd_branch-taps2,cell_area_um2,2833.61
dpd_branch-taps2,core_area_um2,7753.89
dpd_branch-taps2,die_area_um2,8323
dpd_branch-taps2,excepted_endpoints,68
dpd_branch-taps2,exceptions,6
dpd_branch-taps2,hold_slack_ns,-0.011643
dpd_branch-taps2,multicycles,-1
dpd_branch-taps2,period_ns,1
dpd_branch-taps2,power_mw,32.1841
dpd_branch-taps2,setup_slack_ns,-0.013529
dpd_branch-taps2,synth_cells,15153
dpd_branch-taps2,timed_endpoints,15076
dpd_branch-taps2,wire_length_um,129625
dpd_top,bench_corr_cycles_per_sample,2
dpd_top,bench_lane_samples_per_cycle,1
dpd_top,bench_latency_cycles,23
dpd_top,bench_latency_spread_cycles,0
dpd_top,cell_area_um2,3725.93
dpd_top,core_area_um2,91917
dpd_top,die_area_um2,93312
dpd_top,die_aspect,2
dpd_top,excepted_endpoints,2232
dpd_top,exceptions,20
dpd_top,hold_slack_ns,-0.008469
dpd_top,max_delays_ns,19.8
dpd_top,multicycles,-1
dpd_top,period_ns,1
dpd_top,power_mw,255.112
dpd_top,setup_slack_ns,-0.007809
dpd_top,synth_cells,18905
dpd_top,timed_endpoints,22096
dpd_top,wire_length_um,280736
dpd_top-eco,bench_corr_cycles_per_sample,2
dpd_top-eco,bench_lane_samples_per_cycle,1
dpd_top-eco,bench_latency_cycles,23
dpd_top-eco,bench_latency_spread_cycles,0
dpd_top-eco,cell_area_um2,3735.38
dpd_top-eco,core_area_um2,91917
dpd_top-eco,die_area_um2,93312
dpd_top-eco,die_aspect,2
dpd_top-eco,excepted_endpoints,2224
dpd_top-eco,exceptions,20
dpd_top-eco,hold_slack_ns,-0.010922
dpd_top-eco,max_delays_ns,19.8
dpd_top-eco,multicycles,-1
dpd_top-eco,period_ns,1
dpd_top-eco,power_mw,355.694
dpd_top-eco,setup_slack_ns,-0.00918
dpd_top-eco,synth_cells,18813
dpd_top-eco,timed_endpoints,22078
dpd_top-eco,wire_length_um,285099
dpd_top-taps2,bench_corr_cycles_per_sample,2
dpd_top-taps2,bench_lane_samples_per_cycle,1
dpd_top-taps2,bench_latency_cycles,23
dpd_top-taps2,bench_latency_spread_cycles,0
dpd_top-taps2,cell_area_um2,3711.73
dpd_top-taps2,core_area_um2,63567.5
dpd_top-taps2,die_area_um2,64800
dpd_top-taps2,die_aspect,2
dpd_top-taps2,excepted_endpoints,2184
dpd_top-taps2,exceptions,20
dpd_top-taps2,hold_slack_ns,-0.010835
dpd_top-taps2,max_delays_ns,19.8
dpd_top-taps2,multicycles,-1
dpd_top-taps2,period_ns,1
dpd_top-taps2,power_mw,158.412
dpd_top-taps2,setup_slack_ns,-0.009521
dpd_top-taps2,synth_cells,18707
dpd_top-taps2,timed_endpoints,21712
dpd_top-taps2,wire_length_um,264613
