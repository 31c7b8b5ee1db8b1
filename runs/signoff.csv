name,figure,value
frr_top,bench_cycles,7528
frr_top,bench_detect_latency,12
frr_top,bench_event_rate,1
frr_top,bench_insert_rate,1
frr_top,bench_lookup_latency,5
frr_top,bench_lookup_rate,1
frr_top,bench_range_depth,1024
frr_top,bench_sweep_cycles,128
frr_top,cell_area_um2,4485.81
frr_top,core_area_um2,83931.2
frr_top,die_area_um2,84715.9
frr_top,excepted_endpoints,2
frr_top,exceptions,6
frr_top,hold_slack_ns,-0.014113
frr_top,max_delays_ns,6.504
frr_top,period_ns,0.84
frr_top,power_mw,258.923
frr_top,setup_slack_ns,-0.022777
frr_top,sweep_cycles_per_entry,0.125
frr_top,synth_cells,22892
frr_top,timed_endpoints,20307
frr_top,wire_length_um,424461
plane_monitor,bench_cycles,7528
plane_monitor,bench_detect_latency,12
plane_monitor,bench_event_rate,1
plane_monitor,bench_insert_rate,1
plane_monitor,bench_lookup_latency,5
plane_monitor,bench_lookup_rate,1
plane_monitor,bench_range_depth,1024
plane_monitor,bench_sweep_cycles,128
plane_monitor,cell_area_um2,4033.32
plane_monitor,core_area_um2,8709.6
plane_monitor,die_area_um2,8928.94
plane_monitor,excepted_endpoints,0
plane_monitor,exceptions,2
plane_monitor,hold_slack_ns,-0.004016
plane_monitor,period_ns,0.84
plane_monitor,power_mw,44.4078
plane_monitor,setup_slack_ns,0.003187
plane_monitor,synth_cells,27379
plane_monitor,timed_endpoints,15446
plane_monitor,wire_length_um,191029
remap_engine,bench_cycles,7528
remap_engine,bench_detect_latency,12
remap_engine,bench_event_rate,1
remap_engine,bench_insert_rate,1
remap_engine,bench_lookup_latency,5
remap_engine,bench_lookup_rate,1
remap_engine,bench_range_depth,1024
remap_engine,bench_sweep_cycles,128
remap_engine,cell_area_um2,6439.05
remap_engine,core_area_um2,21517.2
remap_engine,die_area_um2,21953.1
remap_engine,excepted_endpoints,0
remap_engine,exceptions,2
remap_engine,hold_slack_ns,-0.013964
remap_engine,period_ns,0.84
remap_engine,power_mw,71.8061
remap_engine,setup_slack_ns,-0.053923
remap_engine,synth_cells,44074
remap_engine,timed_endpoints,27220
remap_engine,wire_length_um,399908
