name,figure,value
pcl,bench_bin_rate_per_lane,1.0001
pcl,bench_drain_cycles,2232
pcl,bench_idle_end_ns,11187.3
pcl,bench_idle_start_ns,4131.29
pcl,bench_quarter_end_ns,104583
pcl,bench_quarter_start_ns,840.84
pcl,bench_workload_end_ns,40644.9
pcl,bench_workload_start_ns,391.02
pcl,cell_area_um2,10129.2
pcl,core_area_um2,28098.7
pcl,die_area_um2,29653.5
pcl,excepted_endpoints,2892
pcl,exceptions,10
pcl,hold_slack_ns,0.013241
pcl,max_delays_ns,1.176
pcl,period_ns,1.176
pcl,power_mw,29.0565
pcl,setup_slack_ns,0.056788
pcl,synth_cells,54361
pcl,timed_endpoints,52926
pcl,wire_length_um,437443
pcl_1ghz,bench_bin_rate_per_lane,1.0001
pcl_1ghz,bench_drain_cycles,2232
pcl_1ghz,bench_idle_end_ns,9571
pcl_1ghz,bench_idle_start_ns,3571
pcl_1ghz,bench_quarter_end_ns,89056
pcl_1ghz,bench_quarter_start_ns,840
pcl_1ghz,bench_workload_end_ns,34620
pcl_1ghz,bench_workload_start_ns,390.5
pcl_1ghz,cell_area_um2,10132.5
pcl_1ghz,core_area_um2,28098.7
pcl_1ghz,die_area_um2,29653.5
pcl_1ghz,excepted_endpoints,2892
pcl_1ghz,exceptions,10
pcl_1ghz,hold_slack_ns,0.011595
pcl_1ghz,max_delays_ns,1
pcl_1ghz,period_ns,1
pcl_1ghz,power_mw,34.2705
pcl_1ghz,setup_slack_ns,0.029382
pcl_1ghz,synth_cells,55152
pcl_1ghz,timed_endpoints,52926
pcl_1ghz,wire_length_um,447864
