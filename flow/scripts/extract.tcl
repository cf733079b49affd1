source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/8_0_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# EXTRACTION OF THE DETAILED ROUTE
# The timing ECO reads these parasitics. It extracts nothing itself before its own route, because the
# detailed router of a session that had extracted took every wire as new (378,168 markers on the engine).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_0_route.spef
