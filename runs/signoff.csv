name,figure,value
pcl,bench_bin_rate_per_lane,1.0001
pcl,bench_drain_cycles,2232
pcl,bench_idle_end_ns,11267.3
pcl,bench_idle_start_ns,4211.26
pcl,bench_quarter_end_ns,104738
pcl,bench_quarter_start_ns,996.072
pcl,bench_workload_end_ns,40724.9
pcl,bench_workload_start_ns,470.988
pcl,cell_area_um2,10169.2
pcl,core_area_um2,28098.7
pcl,die_area_um2,29653.5
pcl,excepted_endpoints,2892
pcl,exceptions,10
pcl,hold_slack_ns,0.013402
pcl,max_delays_ns,1.176
pcl,period_ns,1.176
pcl,power_mw,28.8337
pcl,setup_slack_ns,0.057176
pcl,synth_cells,54240
pcl,timed_endpoints,52950
pcl,wire_length_um,445163
pcl_1ghz,bench_bin_rate_per_lane,1.0001
pcl_1ghz,bench_drain_cycles,2232
pcl_1ghz,bench_idle_end_ns,9641
pcl_1ghz,bench_idle_start_ns,3641
pcl_1ghz,bench_quarter_end_ns,89201
pcl_1ghz,bench_quarter_start_ns,985
pcl_1ghz,bench_workload_end_ns,34690
pcl_1ghz,bench_workload_start_ns,460.5
pcl_1ghz,cell_area_um2,10186.2
pcl_1ghz,core_area_um2,28098.7
pcl_1ghz,die_area_um2,29653.5
pcl_1ghz,excepted_endpoints,2892
pcl_1ghz,exceptions,10
pcl_1ghz,hold_slack_ns,0.00894
pcl_1ghz,max_delays_ns,1
pcl_1ghz,period_ns,1
pcl_1ghz,power_mw,34.5017
pcl_1ghz,setup_slack_ns,0.04374
pcl_1ghz,synth_cells,54626
pcl_1ghz,timed_endpoints,52950
pcl_1ghz,wire_length_um,481888
