source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/5_place.odb
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0
set flops 0
set slvt 0
set taps 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# TIMING AT A0
set figures [open $reports/figures.txt w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "figure $name $value"
}
figure period_ps [get_property [get_clocks clk] period]
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure cells $cells
figure flops $flops
figure macros $macros
figure taps $taps
figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
figure cell_area_um2 [format %.1f $cell_area]
figure core_area_um2 [format %.1f $core_area]
figure utilization_pct [format %.2f $utilization]

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/setup_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# FUNCTIONAL VIEW
# The flow leaves scan_en free, so the scan enable tree is timed at the core period. Sign-off holds it
# low in func, which these figures and paths repeat.
set_case_analysis 0 [get_ports scan_en]
figure func_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure func_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/func_setup_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 > $reports/func_setup_paths.rpt
unset_case_analysis [get_ports scan_en]

# TIMING AT B0
# The same constraints with the B0 core period. Port budgets stay those of A0.
set ::env(CORE_PERIOD_PS) 888.9
read_sdc $::env(SDC_FILE)
figure b0_period_ps [get_property [get_clocks clk] period]
figure b0_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure b0_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set_case_analysis 0 [get_ports scan_en]
figure b0_func_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/b0_func_setup_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 > $reports/b0_func_setup_paths.rpt

close $figures
