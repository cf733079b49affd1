source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/5_1_global.odb

# The platform bars SDF* from synthesis. After the swap the scan flops may be sized like any cell.
unset_dont_use [get_lib_cells */SDFH*]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -max_utilization 75 -slew_margin 10 -cap_margin 10

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 75 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
check_power_grid -net VDD -error_file $::env(BUILD_DIR)/logs/placed_grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(BUILD_DIR)/logs/placed_grid_vss.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 5_place
write_def $::env(BUILD_DIR)/5_place.def
