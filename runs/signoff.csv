name,figure,value
bfc_pipe,bench_lookup_latency,8
bfc_pipe,bench_rebuild_cycles,7210
bfc_pipe,bench_stall_excess,0
bfc_pipe,cell_area_um2,3940.03
bfc_pipe,core_area_um2,22625.2
bfc_pipe,die_area_um2,23279.7
bfc_pipe,excepted_endpoints,0
bfc_pipe,exceptions,1
bfc_pipe,hold_slack_ns,0.001016
bfc_pipe,period_ns,0.9259
bfc_pipe,power_mw,68.3404
bfc_pipe,setup_slack_ns,0.096359
bfc_pipe,synth_cells,18608
bfc_pipe,timed_endpoints,23890
bfc_pipe,wire_length_um,227775
bfc_pipe_b0,bench_lookup_latency,8
bfc_pipe_b0,bench_rebuild_cycles,7210
bfc_pipe_b0,bench_stall_excess,0
bfc_pipe_b0,cell_area_um2,3940.03
bfc_pipe_b0,core_area_um2,22625.2
bfc_pipe_b0,die_area_um2,23279.7
bfc_pipe_b0,excepted_endpoints,0
bfc_pipe_b0,exceptions,1
bfc_pipe_b0,hold_slack_ns,0.001016
bfc_pipe_b0,period_ns,0.8889
bfc_pipe_b0,power_mw,70.0458
bfc_pipe_b0,setup_slack_ns,0.059359
bfc_pipe_b0,synth_cells,18608
bfc_pipe_b0,timed_endpoints,23890
bfc_pipe_b0,wire_length_um,227775
bfc_rebuild,bench_lookup_latency,8
bfc_rebuild,bench_rebuild_cycles,7210
bfc_rebuild,bench_stall_excess,0
bfc_rebuild,cell_area_um2,2424.7
bfc_rebuild,core_area_um2,20266.2
bfc_rebuild,die_area_um2,20886.7
bfc_rebuild,excepted_endpoints,0
bfc_rebuild,exceptions,1
bfc_rebuild,hold_slack_ns,0.003955
bfc_rebuild,period_ns,0.9259
bfc_rebuild,power_mw,55.8413
bfc_rebuild,setup_slack_ns,0.053961
bfc_rebuild,synth_cells,16991
bfc_rebuild,timed_endpoints,11434
bfc_rebuild,wire_length_um,173088
bfc_rebuild_b0,bench_lookup_latency,8
bfc_rebuild_b0,bench_rebuild_cycles,7210
bfc_rebuild_b0,bench_stall_excess,0
bfc_rebuild_b0,cell_area_um2,2424.7
bfc_rebuild_b0,core_area_um2,20266.2
bfc_rebuild_b0,die_area_um2,20886.7
bfc_rebuild_b0,excepted_endpoints,0
bfc_rebuild_b0,exceptions,1
bfc_rebuild_b0,hold_slack_ns,0.003955
bfc_rebuild_b0,period_ns,0.8889
bfc_rebuild_b0,power_mw,56.9744
bfc_rebuild_b0,setup_slack_ns,0.016961
bfc_rebuild_b0,synth_cells,16991
bfc_rebuild_b0,timed_endpoints,11434
bfc_rebuild_b0,wire_length_um,173088
bfc_top,bench_lookup_latency,8
bfc_top,bench_rebuild_cycles,7210
bfc_top,bench_stall_excess,0
bfc_top,cell_area_um2,1868.15
bfc_top,core_area_um2,127394
bfc_top,die_area_um2,129429
bfc_top,excepted_endpoints,852
bfc_top,exceptions,8
bfc_top,hold_slack_ns,0.005167
bfc_top,max_delays_ns,0.9259
bfc_top,period_ns,0.9259
bfc_top,power_mw,332.802
bfc_top,setup_slack_ns,0.028377
bfc_top,synth_cells,7260
bfc_top,timed_endpoints,12236
bfc_top,wire_length_um,249546
bfc_top_b0,bench_lookup_latency,8
bfc_top_b0,bench_rebuild_cycles,7210
bfc_top_b0,bench_stall_excess,0
bfc_top_b0,cell_area_um2,1868.4
bfc_top_b0,core_area_um2,127394
bfc_top_b0,die_area_um2,129429
bfc_top_b0,excepted_endpoints,852
bfc_top_b0,exceptions,8
bfc_top_b0,hold_slack_ns,0.005167
bfc_top_b0,max_delays_ns,1.8148
bfc_top_b0,period_ns,0.8889
bfc_top_b0,power_mw,340.896
bfc_top_b0,setup_slack_ns,0.017313
bfc_top_b0,synth_cells,7260
bfc_top_b0,timed_endpoints,12236
bfc_top_b0,wire_length_um,249545
