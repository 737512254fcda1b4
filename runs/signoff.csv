name,figure,value
pcl,bench_busy_lane_macro_read_cycles,248
pcl,bench_busy_lane_rf_read_cycles,139
pcl,bench_busy_lane_write_chain_cycles,242
pcl,bench_cycles,14719
pcl,bench_idle_command_latency_cycles,16
pcl,bench_latency_max_cycles,19
pcl,bench_latency_min_cycles,19
pcl,bench_lookup_rate_mlps,1191
pcl,bench_other_lane_latency_max_cycles,16
pcl,bench_pbus_latency_cycles,3
pcl,bench_ready_low_cycles,8204
pcl,cell_area_um2,2393.92
pcl,core_area_um2,229558
pcl,die_area_um2,238969
pcl,excepted_endpoints,0
pcl,exceptions,1
pcl,hold_slack_ns,0.003433
pcl,latency_spread_cycles,0
pcl,period_ns,0.833
pcl,power_mw,590.8
pcl,setup_slack_ns,0.001977
pcl,synth_cells,8662
pcl,timed_endpoints,23672
pcl,wire_length_um,884134
pcl_lane,bench_busy_lane_macro_read_cycles,248
pcl_lane,bench_busy_lane_rf_read_cycles,139
pcl_lane,bench_busy_lane_write_chain_cycles,242
pcl_lane,bench_cycles,14719
pcl_lane,bench_idle_command_latency_cycles,16
pcl_lane,bench_latency_max_cycles,19
pcl_lane,bench_latency_min_cycles,19
pcl_lane,bench_lookup_rate_mlps,1191
pcl_lane,bench_other_lane_latency_max_cycles,16
pcl_lane,bench_pbus_latency_cycles,3
pcl_lane,bench_ready_low_cycles,8204
pcl_lane,cell_area_um2,6036.59
pcl_lane,core_area_um2,21368.4
pcl_lane,die_area_um2,22708.4
pcl_lane,excepted_endpoints,0
pcl_lane,exceptions,1
pcl_lane,hold_slack_ns,0.0004
pcl_lane,period_ns,0.833
pcl_lane,power_mw,69.7621
pcl_lane,setup_slack_ns,0.007182
pcl_lane,synth_cells,30039
pcl_lane,timed_endpoints,42084
pcl_lane,wire_length_um,342103
