name,figure,value
tsp,bench_burst_cycles,1024
tsp,bench_edge_faults,0
tsp,bench_lanes,8
tsp,bench_other_low_valid,219
tsp,bench_queue_holds,0
tsp,bench_queue_stalls,0
tsp,bench_row_latency_max,45
tsp,bench_row_latency_min,45
tsp,bench_status_reads,10
tsp,bench_status_stall_checks,0
tsp,bench_status_stall_reads,0
tsp,burst_lane_cycles,8192
tsp,cell_area_um2,725248
tsp,core_area_um2,2.35632e+06
tsp,die_area_um2,2.4279e+06
tsp,excepted_endpoints,1580
tsp,exceptions,6
tsp,hold_slack_ns,0.072377
tsp,max_delays_ns,4
tsp,period_ns,8.333
tsp,power_mw,28.3236
tsp,row_latency_spread,0
tsp,setup_slack_ns,0.667485
tsp,synth_cells,29562
tsp,timed_endpoints,30532
tsp,wire_length_um,2.21583e+06
tsp_140,bench_burst_cycles,1024
tsp_140,bench_edge_faults,0
tsp_140,bench_lanes,8
tsp_140,bench_other_low_valid,219
tsp_140,bench_queue_holds,0
tsp_140,bench_queue_stalls,0
tsp_140,bench_row_latency_max,45
tsp_140,bench_row_latency_min,45
tsp_140,bench_status_reads,10
tsp_140,bench_status_stall_checks,0
tsp_140,bench_status_stall_reads,0
tsp_140,burst_lane_cycles,8192
tsp_140,cell_area_um2,725248
tsp_140,core_area_um2,2.35632e+06
tsp_140,die_area_um2,2.4279e+06
tsp_140,excepted_endpoints,1580
tsp_140,exceptions,6
tsp_140,hold_slack_ns,0.072377
tsp_140,max_delays_ns,4
tsp_140,period_ns,7.143
tsp_140,power_mw,33.0398
tsp_140,row_latency_spread,0
tsp_140,setup_slack_ns,0.277391
tsp_140,synth_cells,29562
tsp_140,timed_endpoints,30532
tsp_140,wire_length_um,2.21583e+06
tsp_eco,bench_burst_cycles,1024
tsp_eco,bench_lanes,8
tsp_eco,bench_row_latency_max,45
tsp_eco,bench_row_latency_min,45
tsp_eco,burst_lane_cycles,8192
tsp_eco,cell_area_um2,743058
tsp_eco,core_area_um2,2.35632e+06
tsp_eco,die_area_um2,2.4279e+06
tsp_eco,excepted_endpoints,1386
tsp_eco,exceptions,6
tsp_eco,hold_slack_ns,0.129555
tsp_eco,max_delays_ns,4
tsp_eco,period_ns,8.333
tsp_eco,power_mw,28.3349
tsp_eco,row_latency_spread,0
tsp_eco,setup_slack_ns,0.790908
tsp_eco,synth_cells,29047
tsp_eco,timed_endpoints,30447
tsp_eco,wire_length_um,2.09615e+06
tsp_metal,bench_burst_cycles,1024
tsp_metal,bench_lanes,8
tsp_metal,bench_other_low_valid,218
tsp_metal,bench_queue_holds,0
tsp_metal,bench_queue_stalls,0
tsp_metal,bench_row_latency_max,45
tsp_metal,bench_row_latency_min,45
tsp_metal,bench_status_reads,10
tsp_metal,bench_status_stall_checks,0
tsp_metal,bench_status_stall_reads,0
tsp_metal,burst_lane_cycles,8192
tsp_metal,cell_area_um2,728456
tsp_metal,core_area_um2,2.35632e+06
tsp_metal,die_area_um2,2.4279e+06
tsp_metal,excepted_endpoints,1390
tsp_metal,exceptions,6
tsp_metal,hold_slack_ns,0.090758
tsp_metal,max_delays_ns,4
tsp_metal,period_ns,8.333
tsp_metal,power_mw,28.9627
tsp_metal,row_latency_spread,0
tsp_metal,setup_slack_ns,1.15712
tsp_metal,synth_cells,29404
tsp_metal,timed_endpoints,30519
tsp_metal,wire_length_um,2.19781e+06
tsp_metal_140,bench_burst_cycles,1024
tsp_metal_140,bench_lanes,8
tsp_metal_140,bench_other_low_valid,218
tsp_metal_140,bench_queue_holds,0
tsp_metal_140,bench_queue_stalls,0
tsp_metal_140,bench_row_latency_max,45
tsp_metal_140,bench_row_latency_min,45
tsp_metal_140,bench_status_reads,10
tsp_metal_140,bench_status_stall_checks,0
tsp_metal_140,bench_status_stall_reads,0
tsp_metal_140,burst_lane_cycles,8192
tsp_metal_140,cell_area_um2,728456
tsp_metal_140,core_area_um2,2.35632e+06
tsp_metal_140,die_area_um2,2.4279e+06
tsp_metal_140,excepted_endpoints,1390
tsp_metal_140,exceptions,6
tsp_metal_140,hold_slack_ns,0.090758
tsp_metal_140,max_delays_ns,4
tsp_metal_140,period_ns,7.143
tsp_metal_140,power_mw,33.7853
tsp_metal_140,row_latency_spread,0
tsp_metal_140,setup_slack_ns,0.132032
tsp_metal_140,synth_cells,29404
tsp_metal_140,timed_endpoints,30519
tsp_metal_140,wire_length_um,2.19781e+06
