name,figure,value
dlx_slice,bench_cycles_per_frame,4
dlx_slice,bench_full_rate_from_ns,1270.91
dlx_slice,bench_full_rate_to_ns,3440.51
dlx_slice,cell_area_um2,5424.49
dlx_slice,core_area_um2,9417.53
dlx_slice,die_area_um2,10038.8
dlx_slice,excepted_endpoints,0
dlx_slice,exceptions,2
dlx_slice,hold_slack_ns,0.009032
dlx_slice,period_ns,0.6779
dlx_slice,power_mw,50.9592
dlx_slice,setup_slack_ns,0.02509
dlx_slice,synth_cells,34040
dlx_slice,timed_endpoints,10952
dlx_slice,wire_length_um,262599
dlx_slice_a1,bench_cycles_per_frame,4
dlx_slice_a1,bench_full_rate_from_ns,1270.91
dlx_slice_a1,bench_full_rate_to_ns,3440.51
dlx_slice_a1,cell_area_um2,5424.49
dlx_slice_a1,core_area_um2,9417.53
dlx_slice_a1,die_area_um2,10038.8
dlx_slice_a1,excepted_endpoints,0
dlx_slice_a1,exceptions,2
dlx_slice_a1,hold_slack_ns,0.009032
dlx_slice_a1,period_ns,0.6779
dlx_slice_a1,power_mw,49.8161
dlx_slice_a1,setup_slack_ns,0.02509
dlx_slice_a1,synth_cells,33411
dlx_slice_a1,timed_endpoints,10952
dlx_slice_a1,wire_length_um,262777
dlx_top,bench_cycles_per_frame,4
dlx_top,bench_full_rate_from_ns,1270.91
dlx_top,bench_full_rate_to_ns,3440.51
dlx_top,cell_area_um2,8900.75
dlx_top,core_area_um2,71180
dlx_top,die_area_um2,72369.3
dlx_top,excepted_endpoints,268
dlx_top,exceptions,8
dlx_top,hold_slack_ns,0.005199
dlx_top,max_delays_ns,0.6779
dlx_top,period_ns,0.6779
dlx_top,power_mw,317.04
dlx_top,setup_slack_ns,0.016367
dlx_top,synth_cells,38015
dlx_top,timed_endpoints,56472
dlx_top,wire_length_um,444238
dlx_top_a1,bench_cycles_per_frame,4
dlx_top_a1,bench_full_rate_from_ns,1270.91
dlx_top_a1,bench_full_rate_to_ns,3440.51
dlx_top_a1,cell_area_um2,8900.75
dlx_top_a1,core_area_um2,71180
dlx_top_a1,die_area_um2,72369.3
dlx_top_a1,excepted_endpoints,268
dlx_top_a1,exceptions,8
dlx_top_a1,hold_slack_ns,0.005197
dlx_top_a1,max_delays_ns,0.6779
dlx_top_a1,period_ns,0.6779
dlx_top_a1,power_mw,317.04
dlx_top_a1,setup_slack_ns,0.016267
dlx_top_a1,synth_cells,37946
dlx_top_a1,timed_endpoints,56476
dlx_top_a1,wire_length_um,444609
dlx_top_a1_on_a0,bench_cycles_per_frame,4
dlx_top_a1_on_a0,bench_full_rate_from_ns,1270.91
dlx_top_a1_on_a0,bench_full_rate_to_ns,3440.51
dlx_top_a1_on_a0,cell_area_um2,8900.75
dlx_top_a1_on_a0,core_area_um2,71180
dlx_top_a1_on_a0,die_area_um2,72369.3
dlx_top_a1_on_a0,excepted_endpoints,268
dlx_top_a1_on_a0,exceptions,8
dlx_top_a1_on_a0,hold_slack_ns,0.005197
dlx_top_a1_on_a0,max_delays_ns,0.6779
dlx_top_a1_on_a0,period_ns,0.6779
dlx_top_a1_on_a0,power_mw,317.04
dlx_top_a1_on_a0,setup_slack_ns,0.016366
dlx_top_a1_on_a0,synth_cells,37946
dlx_top_a1_on_a0,timed_endpoints,56476
dlx_top_a1_on_a0,wire_length_um,444609
