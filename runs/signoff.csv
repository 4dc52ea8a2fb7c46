name,figure,value
pcl,bench_bin_rate_per_lane,0.9979
pcl,bench_drain_cycles,2231
pcl,bench_idle_end_ns,11181.4
pcl,bench_idle_start_ns,4125.41
pcl,bench_quarter_end_ns,104605
pcl,bench_quarter_start_ns,836.136
pcl,bench_workload_end_ns,40722.5
pcl,bench_workload_start_ns,386.316
pcl,cell_area_um2,9826.31
pcl,core_area_um2,26211.3
pcl,die_area_um2,27713.7
pcl,excepted_endpoints,2892
pcl,exceptions,10
pcl,hold_slack_ns,0.01313
pcl,max_delays_ns,1.176
pcl,period_ns,1.176
pcl,power_mw,28.8861
pcl,setup_slack_ns,0.059918
pcl,synth_cells,49832
pcl,timed_endpoints,52368
pcl,wire_length_um,420900
