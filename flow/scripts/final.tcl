source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# EXTRACTION
# One rule set serves every corner on this kit. The SPEF is the flat-timing script's input; the
# sign-off command extracts again on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/9_final.spef
read_spef -corner slow $::env(BUILD_DIR)/9_final.spef
read_spef -corner fast $::env(BUILD_DIR)/9_final.spef

# REPORTS
set report $::env(BUILD_DIR)/reports/final.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
