source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
open_stage $::env(BUILD_DIR)/5_1_global.odb

# The platform bars SDF* from synthesis. After the swap the scan flops may be sized like any cell.
unset_dont_use [get_lib_cells */SDFH*]

# ELECTRICAL REPAIR
# No utilization cap here, because the partitions alone cover about nine tenths of the core.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Repair runs in func, with scan_en held low. It is static there, and its own paths into the
# partitions' scan enable trees only need the 10 ns shift period.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
check_power_grid -net VDD -error_file $::env(BUILD_DIR)/logs/placed_grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(BUILD_DIR)/logs/placed_grid_vss.rpt

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage 5_place
write_def $::env(BUILD_DIR)/5_place.def
