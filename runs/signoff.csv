name,figure,value
bfc_pipe,bench_lookup_latency,8
bfc_pipe,bench_rebuild_cycles,7210
bfc_pipe,bench_stall_excess,0
bfc_pipe,cell_area_um2,4194.96
bfc_pipe,core_area_um2,23184.5
bfc_pipe,die_area_um2,23847
bfc_pipe,excepted_endpoints,0
bfc_pipe,exceptions,1
bfc_pipe,hold_slack_ns,0.001708
bfc_pipe,period_ns,0.9259
bfc_pipe,power_mw,68.4204
bfc_pipe,setup_slack_ns,0.113281
bfc_pipe,synth_cells,18608
bfc_pipe,timed_endpoints,23890
bfc_pipe,wire_length_um,234442
bfc_rebuild,bench_lookup_latency,8
bfc_rebuild,bench_rebuild_cycles,7210
bfc_rebuild,bench_stall_excess,0
bfc_rebuild,cell_area_um2,2492.22
bfc_rebuild,core_area_um2,20590.5
bfc_rebuild,die_area_um2,21215.6
bfc_rebuild,excepted_endpoints,0
bfc_rebuild,exceptions,1
bfc_rebuild,hold_slack_ns,0.004237
bfc_rebuild,period_ns,0.9259
bfc_rebuild,power_mw,55.8995
bfc_rebuild,setup_slack_ns,0.055867
bfc_rebuild,synth_cells,16991
bfc_rebuild,timed_endpoints,11434
bfc_rebuild,wire_length_um,174752
bfc_top,bench_lookup_latency,8
bfc_top,bench_rebuild_cycles,7210
bfc_top,bench_stall_excess,0
bfc_top,cell_area_um2,1845.76
bfc_top,core_area_um2,130275
bfc_top,die_area_um2,132348
bfc_top,excepted_endpoints,852
bfc_top,exceptions,8
bfc_top,hold_slack_ns,0.02166
bfc_top,max_delays_ns,0.9259
bfc_top,period_ns,0.9259
bfc_top,power_mw,333.146
bfc_top,setup_slack_ns,0.01368
bfc_top,synth_cells,7260
bfc_top,timed_endpoints,12236
bfc_top,wire_length_um,246666
