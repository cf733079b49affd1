source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/7_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE AGAIN
# The router's guides are not stored in the database, so they are made again, with the same
# adjustments as the stage before.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(BUILD_DIR)/logs/congestion_final.rpt

# FILL
# Fill and decap go in before the detailed route, so the router sees their shapes.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(BUILD_DIR)/logs/route_drc.rpt -droute_end_iter 64 -verbose 1

# The timing ECO stage follows and writes 8_route.
save_stage 8_0_route
write_def $::env(BUILD_DIR)/8_0_route.def
write_verilog $::env(BUILD_DIR)/8_0_route.v
