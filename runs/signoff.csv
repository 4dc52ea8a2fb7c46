name,figure,value
pcl,bench_bin_rate_per_lane,1.0001
pcl,bench_drain_cycles,2232
pcl,bench_idle_end_ns,11182.6
pcl,bench_idle_start_ns,4126.58
pcl,bench_quarter_end_ns,104578
pcl,bench_quarter_start_ns,836.136
pcl,bench_workload_end_ns,40640.2
pcl,bench_workload_start_ns,386.316
pcl,cell_area_um2,10027.2
pcl,core_area_um2,28098.7
pcl,die_area_um2,29653.5
pcl,excepted_endpoints,2892
pcl,exceptions,10
pcl,hold_slack_ns,0.0107
pcl,max_delays_ns,1.176
pcl,period_ns,1.176
pcl,power_mw,28.9787
pcl,setup_slack_ns,0.061546
pcl,synth_cells,53346
pcl,timed_endpoints,52922
pcl,wire_length_um,456306
pcl_1ghz,bench_bin_rate_per_lane,1.0001
pcl_1ghz,bench_drain_cycles,2232
pcl_1ghz,bench_idle_end_ns,9566
pcl_1ghz,bench_idle_start_ns,3566
pcl_1ghz,bench_quarter_end_ns,89051
pcl_1ghz,bench_quarter_start_ns,835
pcl_1ghz,bench_workload_end_ns,34615
pcl_1ghz,bench_workload_start_ns,385.5
pcl_1ghz,cell_area_um2,10182.1
pcl_1ghz,core_area_um2,28098.7
pcl_1ghz,die_area_um2,29653.5
pcl_1ghz,excepted_endpoints,2892
pcl_1ghz,exceptions,10
pcl_1ghz,hold_slack_ns,0.011769
pcl_1ghz,max_delays_ns,1
pcl_1ghz,period_ns,1
pcl_1ghz,power_mw,34.4063
pcl_1ghz,setup_slack_ns,0.035778
pcl_1ghz,synth_cells,54934
pcl_1ghz,timed_endpoints,52922
pcl_1ghz,wire_length_um,458710
