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

proc report_slack {label} {
  if {$::env(SETUP_SCAN_EN_LOW)} {
    set_case_analysis 0 [get_ports scan_en]
  }
  puts "eco: $label, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  if {$::env(SETUP_SCAN_EN_LOW)} {
    unset_case_analysis [get_ports scan_en]
  }
  puts "eco: $label, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}
report_slack "routed"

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
remove_fillers
global_route -start_incremental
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

# WIRES OF TOUCHED NETS
# A net whose pins changed, or that reaches a new, resized or moved cell, loses its wires and is
# routed again. The others keep theirs.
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
  if {$changed} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [dict size $touched_insts] new, resized or moved cells, $touched nets routed again"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/logs/congestion_eco.rpt

# FILL AND DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(BUILD_DIR)/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "after the ECO"

save_stage 8_route
write_def $::env(BUILD_DIR)/8_route.def
write_verilog $::env(BUILD_DIR)/8_route.v
