name,figure,value
pbw_slice,bench_close_latency_cycles,12
pbw_slice,bench_cycles,17444
pbw_slice,bench_fullscreen_write_beats_pct,93
pbw_slice,bench_slice_pairs_pct,100
pbw_slice,bench_workload_from_ns,1552
pbw_slice,bench_workload_to_ns,8080
pbw_slice,bench_write_beats_pct,100
pbw_slice,cell_area_um2,2915.83
pbw_slice,core_area_um2,9228.56
pbw_slice,die_area_um2,10077.7
pbw_slice,excepted_endpoints,2512
pbw_slice,exceptions,3
pbw_slice,hold_slack_ns,0.013247
pbw_slice,max_delays_ns,1.176
pbw_slice,period_ns,1.176
pbw_slice,power_mw,27.8064
pbw_slice,setup_slack_ns,0.071748
pbw_slice,synth_cells,18096
pbw_slice,timed_endpoints,17854
pbw_slice,wire_length_um,160294
pbw_top,bench_close_latency_cycles,12
pbw_top,bench_cycles,17444
pbw_top,bench_fullscreen_write_beats_pct,93
pbw_top,bench_slice_pairs_pct,100
pbw_top,bench_workload_from_ns,1552
pbw_top,bench_workload_to_ns,8080
pbw_top,bench_write_beats_pct,100
pbw_top,cell_area_um2,2779.71
pbw_top,core_area_um2,97940.3
pbw_top,die_area_um2,97940.3
pbw_top,excepted_endpoints,1012
pbw_top,exceptions,13
pbw_top,hold_slack_ns,0.014283
pbw_top,max_delays_ns,1.176
pbw_top,period_ns,1.176
pbw_top,power_mw,228.496
pbw_top,setup_slack_ns,0.016261
pbw_top,synth_cells,13527
pbw_top,timed_endpoints,26777
pbw_top,wire_length_um,326605
