name,figure,value
bfc_pipe,bench_lookup_latency,8
bfc_pipe,bench_rebuild_cycles,7210
bfc_pipe,bench_stall_excess,255
bfc_pipe,cell_area_um2,4051.94
bfc_pipe,core_area_um2,22625.2
bfc_pipe,die_area_um2,23279.7
bfc_pipe,excepted_endpoints,0
bfc_pipe,exceptions,1
bfc_pipe,hold_slack_ns,0.001143
bfc_pipe,period_ns,0.9259
bfc_pipe,power_mw,68.8178
bfc_pipe,setup_slack_ns,0.061672
bfc_pipe,synth_cells,18783
bfc_pipe,timed_endpoints,24124
bfc_pipe,wire_length_um,234089
bfc_pipe_b0,bench_lookup_latency,8
bfc_pipe_b0,bench_rebuild_cycles,7210
bfc_pipe_b0,bench_stall_excess,255
bfc_pipe_b0,cell_area_um2,4051.94
bfc_pipe_b0,core_area_um2,22625.2
bfc_pipe_b0,die_area_um2,23279.7
bfc_pipe_b0,excepted_endpoints,0
bfc_pipe_b0,exceptions,1
bfc_pipe_b0,hold_slack_ns,0.001143
bfc_pipe_b0,period_ns,0.8889
bfc_pipe_b0,power_mw,70.5436
bfc_pipe_b0,setup_slack_ns,0.024672
bfc_pipe_b0,synth_cells,18783
bfc_pipe_b0,timed_endpoints,24124
bfc_pipe_b0,wire_length_um,234089
bfc_rebuild,bench_lookup_latency,8
bfc_rebuild,bench_rebuild_cycles,7210
bfc_rebuild,bench_stall_excess,255
bfc_rebuild,cell_area_um2,2419.29
bfc_rebuild,core_area_um2,20266.2
bfc_rebuild,die_area_um2,20886.7
bfc_rebuild,excepted_endpoints,0
bfc_rebuild,exceptions,1
bfc_rebuild,hold_slack_ns,0.008603
bfc_rebuild,period_ns,0.9259
bfc_rebuild,power_mw,56.0085
bfc_rebuild,setup_slack_ns,0.058795
bfc_rebuild,synth_cells,16768
bfc_rebuild,timed_endpoints,11492
bfc_rebuild,wire_length_um,169444
bfc_rebuild_b0,bench_lookup_latency,8
bfc_rebuild_b0,bench_rebuild_cycles,7210
bfc_rebuild_b0,bench_stall_excess,255
bfc_rebuild_b0,cell_area_um2,2419.29
bfc_rebuild_b0,core_area_um2,20266.2
bfc_rebuild_b0,die_area_um2,20886.7
bfc_rebuild_b0,excepted_endpoints,0
bfc_rebuild_b0,exceptions,1
bfc_rebuild_b0,hold_slack_ns,0.008603
bfc_rebuild_b0,period_ns,0.8889
bfc_rebuild_b0,power_mw,57.1489
bfc_rebuild_b0,setup_slack_ns,0.021795
bfc_rebuild_b0,synth_cells,16768
bfc_rebuild_b0,timed_endpoints,11492
bfc_rebuild_b0,wire_length_um,169444
bfc_top,bench_lookup_latency,8
bfc_top,bench_rebuild_cycles,7210
bfc_top,bench_stall_excess,255
bfc_top,cell_area_um2,1979.47
bfc_top,core_area_um2,127394
bfc_top,die_area_um2,129429
bfc_top,excepted_endpoints,852
bfc_top,exceptions,8
bfc_top,hold_slack_ns,0.016079
bfc_top,max_delays_ns,0.9259
bfc_top,period_ns,0.9259
bfc_top,power_mw,335.206
bfc_top,setup_slack_ns,0.019526
bfc_top,synth_cells,7231
bfc_top,timed_endpoints,12284
bfc_top,wire_length_um,241584
bfc_top_b0,bench_lookup_latency,8
bfc_top_b0,bench_rebuild_cycles,7210
bfc_top_b0,bench_stall_excess,255
bfc_top_b0,cell_area_um2,1979.61
bfc_top_b0,core_area_um2,127394
bfc_top_b0,die_area_um2,129429
bfc_top_b0,excepted_endpoints,852
bfc_top_b0,exceptions,8
bfc_top_b0,hold_slack_ns,0.016079
bfc_top_b0,max_delays_ns,1.8148
bfc_top_b0,period_ns,0.8889
bfc_top_b0,power_mw,343.406
bfc_top_b0,setup_slack_ns,0.023191
bfc_top_b0,synth_cells,7231
bfc_top_b0,timed_endpoints,12284
bfc_top_b0,wire_length_um,241583
bfc_top_b1,bench_lookup_latency,8
bfc_top_b1,bench_rebuild_cycles,7210
bfc_top_b1,bench_stall_excess,255
bfc_top_b1,cell_area_um2,1979.61
bfc_top_b1,core_area_um2,127394
bfc_top_b1,die_area_um2,129429
bfc_top_b1,excepted_endpoints,852
bfc_top_b1,exceptions,8
bfc_top_b1,hold_slack_ns,0.01702
bfc_top_b1,max_delays_ns,1.8148
bfc_top_b1,period_ns,0.8889
bfc_top_b1,power_mw,343.414
bfc_top_b1,setup_slack_ns,0.017104
bfc_top_b1,synth_cells,7342
bfc_top_b1,timed_endpoints,12288
bfc_top_b1,wire_length_um,245342
