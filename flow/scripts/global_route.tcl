source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_dont_use [get_lib_cells */SDFH*]

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access and lose the most to it, so they are derated more than the
# upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
# A few overflows are left to the detailed router rather than stopping the stage.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(BUILD_DIR)/logs/congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The top's incremental router stopped with GRT-0183 (heap underflow) on a gated clock net, so it
# repairs on the first routes, routes again and repairs a second time on the new routes. Without the
# second round, the nets that repair had touched were judged by placement estimates, and one ICG
# enable at the east end read +38 ps after repair and -28 ps once routed again (top09).
proc repair_on_routes {} {
  repair_design -max_utilization $::env(REPAIR_UTILIZATION) -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  if {$::env(SETUP_SCAN_EN_LOW)} {
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) -repair_tns 100
  if {$::env(SETUP_SCAN_EN_LOW)} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) -max_buffer_percent 40
  detailed_placement
}

if {$::env(GRT_INCREMENTAL)} {
  global_route -start_incremental
  repair_on_routes
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/logs/congestion_repair.rpt
} else {
  repair_on_routes
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(BUILD_DIR)/logs/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_on_routes
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 7_grt
