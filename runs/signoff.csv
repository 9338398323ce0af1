name,figure,value
xpm_partition,bench_idle_end_ns,1673.1
xpm_partition,bench_idle_start_ns,262.54
xpm_partition,bench_io_latency_cycles,40
xpm_partition,bench_loop_latency_cycles,21
xpm_partition,bench_symbols_per_cycle,16
xpm_partition,bench_traffic_end_ns,1676.86
xpm_partition,bench_traffic_start_ns,262.54
xpm_partition,cell_area_um2,5907.5
xpm_partition,core_area_um2,10898.1
xpm_partition,die_area_um2,11051.8
xpm_partition,excepted_endpoints,0
xpm_partition,exceptions,2
xpm_partition,hold_slack_ns,0.005454
xpm_partition,period_ns,0.941
xpm_partition,power_mw,20.5576
xpm_partition,setup_slack_ns,0.010886
xpm_partition,synth_cells,44199
xpm_partition,timed_endpoints,7704
xpm_partition,wire_length_um,211625
xpm_tracker,bench_idle_end_ns,1673.1
xpm_tracker,bench_idle_start_ns,262.54
xpm_tracker,bench_io_latency_cycles,40
xpm_tracker,bench_loop_latency_cycles,21
xpm_tracker,bench_symbols_per_cycle,16
xpm_tracker,bench_traffic_end_ns,1676.86
xpm_tracker,bench_traffic_start_ns,262.54
xpm_tracker,cell_area_um2,3665.43
xpm_tracker,core_area_um2,109001
xpm_tracker,die_area_um2,109323
xpm_tracker,excepted_endpoints,600
xpm_tracker,exceptions,16
xpm_tracker,hold_slack_ns,0.005638
xpm_tracker,max_delays_ns,0.941
xpm_tracker,period_ns,0.941
xpm_tracker,power_mw,169.149
xpm_tracker,setup_slack_ns,0.00103
xpm_tracker,synth_cells,25837
xpm_tracker,timed_endpoints,10642
xpm_tracker,wire_length_um,269004
