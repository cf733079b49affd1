source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_dont_use [get_lib_cells */SDFH*]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DATABASE
# The same rules as the final stage, read into both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(BUILD_DIR)/$::env(ECO_INPUT).spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# The worst setup (scan_en low) and hold slack, in ps.
proc report_slack {label} {
  if {$::env(SETUP_SCAN_EN_LOW)} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$::env(SETUP_SCAN_EN_LOW)} {
    unset_case_analysis [get_ports scan_en]
  }
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
set before [report_slack "routed"]

# SNAPSHOT
# Each instance's master and place, and each net's pins, so that the nets touched below can be found.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# Fillers come out so that new buffers find room. Every other cell keeps its place.
# No repair_design here: its buffers are judged by placement estimates until routed, and in top12
# the slew repair's BUFx3 chain on a scan input lost 54 ps of setup once routed.
remove_fillers
if {$::env(SETUP_SCAN_EN_LOW)} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) -repair_tns 100
if {$::env(SETUP_SCAN_EN_LOW)} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) -max_buffer_percent 10

# LEGALIZATION OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} continue
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS AND NEW ROUTES
# The nets whose pins changed, or that reach a new, resized or moved cell, are counted. A detailed route
# in a new session over the old wires and fresh guides for the touched nets left 489,077 markers and
# crashed (top10), so every signal net loses its wires and the whole block is routed again from new
# guides, with the same layer adjustments as the route stage.
set touched_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [inst_state $inst]} {
    dict set touched_insts $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_insts [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  incr touched $changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched_insts] new, resized or moved cells, $touched nets touched"
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(BUILD_DIR)/logs/congestion_eco.rpt

# FILL AND DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(BUILD_DIR)/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1

# RESULT
# The ECO's layout is kept only if its worse slack of setup and hold is better than the routed input's.
# Otherwise the routed input stands as the stage's result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set eco_spef $::env(BUILD_DIR)/logs/eco_result.spef
write_spef $eco_spef
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
set after [report_slack "after the ECO"]
if {[tcl::mathfunc::min {*}$after] > [tcl::mathfunc::min {*}$before]} {
  puts "eco: the ECO's layout is kept"
  save_stage 8_route
  write_def $::env(BUILD_DIR)/8_route.def
  write_verilog $::env(BUILD_DIR)/8_route.v
} else {
  puts "eco: the ECO made the worst slack no better, so the routed input stands"
  foreach extension {odb def v} {
    file copy -force $::env(BUILD_DIR)/$::env(ECO_INPUT).$extension $::env(BUILD_DIR)/8_route.$extension
    file mtime $::env(BUILD_DIR)/8_route.$extension [clock seconds]
  }
}
