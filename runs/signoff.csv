name,figure,value
bfc_pipe,cell_area_um2,4194.81
bfc_pipe,core_area_um2,23184.5
bfc_pipe,die_area_um2,23847
bfc_pipe,hold_slack_ns,0.00164
bfc_pipe,period_ns,0.9259
bfc_pipe,power_mw,68.4195
bfc_pipe,setup_slack_ns,0.113074
