name,figure,value
xpm_partition,bench_idle_end_ns,1674.98
xpm_partition,bench_idle_start_ns,264.422
xpm_partition,bench_io_latency_cycles,40
xpm_partition,bench_loop_latency_cycles,21
xpm_partition,bench_symbols_per_cycle,16
xpm_partition,bench_traffic_end_ns,1678.74
xpm_partition,bench_traffic_start_ns,264.422
xpm_partition,cell_area_um2,7204.68
xpm_partition,core_area_um2,12766.2
xpm_partition,die_area_um2,12932.1
xpm_partition,excepted_endpoints,0
xpm_partition,exceptions,2
xpm_partition,hold_slack_ns,0.000756
xpm_partition,period_ns,0.941
xpm_partition,power_mw,26.7587
xpm_partition,setup_slack_ns,0.014877
xpm_partition,synth_cells,52261
xpm_partition,timed_endpoints,9024
xpm_partition,wire_length_um,231378
xpm_tracker,bench_idle_end_ns,1674.98
xpm_tracker,bench_idle_start_ns,264.422
xpm_tracker,bench_io_latency_cycles,40
xpm_tracker,bench_loop_latency_cycles,21
xpm_tracker,bench_symbols_per_cycle,16
xpm_tracker,bench_traffic_end_ns,1678.74
xpm_tracker,bench_traffic_start_ns,264.422
xpm_tracker,cell_area_um2,6850.18
xpm_tracker,core_area_um2,136327
xpm_tracker,die_area_um2,136687
xpm_tracker,excepted_endpoints,696
xpm_tracker,exceptions,16
xpm_tracker,hold_slack_ns,0.007147
xpm_tracker,max_delays_ns,0.941
xpm_tracker,period_ns,0.941
xpm_tracker,power_mw,223.037
xpm_tracker,setup_slack_ns,0.01152
xpm_tracker,synth_cells,50587
xpm_tracker,timed_endpoints,18354
xpm_tracker,wire_length_um,450465
