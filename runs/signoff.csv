name,figure,value
midge_dpd,bench_latency_cycles,20
midge_dpd,bench_msps,204.8
midge_dpd,bench_stream_end_ns,21070.5
midge_dpd,bench_stream_start_ns,1039.6
midge_dpd,cell_area_um2,9547.49
midge_dpd,core_area_um2,22274.6
midge_dpd,die_area_um2,23618.6
midge_dpd,excepted_endpoints,2204
midge_dpd,exceptions,42
midge_dpd,hold_slack_ns,0.005282
midge_dpd,max_delays_ns,14.331
midge_dpd,period_ns,0.8138
midge_dpd,power_mw,122.389
midge_dpd,setup_slack_ns,0.018674
midge_dpd,synth_cells,57738
midge_dpd,timed_endpoints,76866
midge_dpd,wire_length_um,431896
midge_dpd_clip,bench_latency_cycles,20
midge_dpd_clip,bench_msps,204.8
midge_dpd_clip,bench_stream_end_ns,21080.3
midge_dpd_clip,bench_stream_start_ns,1049.4
midge_dpd_clip,cell_area_um2,9516.99
midge_dpd_clip,core_area_um2,22274.6
midge_dpd_clip,die_area_um2,23618.6
midge_dpd_clip,excepted_endpoints,2188
midge_dpd_clip,exceptions,41
midge_dpd_clip,hold_slack_ns,0.000202
midge_dpd_clip,max_delays_ns,14.331
midge_dpd_clip,period_ns,0.8138
midge_dpd_clip,power_mw,122.491
midge_dpd_clip,setup_slack_ns,0.013953
midge_dpd_clip,synth_cells,57627
midge_dpd_clip,timed_endpoints,76862
midge_dpd_clip,wire_length_um,454434
