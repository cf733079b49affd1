source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/synth/1_synth.odb

# OUTLINE
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIE CELLS
foreach {variable spacing} {TIELO_CELL_AND_PORT 10 TIEHI_CELL_AND_PORT 10} {
  lassign $::env($variable) cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $spacing $library/$cell/$port
}

# MACROS AND PINS
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/floorplan.tcl

# MEMORY PIN EDGES CLEAR OF THE M5 STRAPS
# Each group of abutting memories moves by whole sites, the least distance first, until no M5 strap of
# the grid to come crosses the supply bars beside its pin edges (flow/scripts/straps.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/straps.tcl
set site_width [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
clear_memory_pin_edges $site_width 5.0 5.4

# MACRO AND PIN LEGALITY
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 6 "pin [$port getName] has no place"
  }
}
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {![$macro isFixed]} {
    utl::error FLW 2 "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 3 "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 4 "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 5 "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "[llength $macros] macros placed, fixed, inside the core and apart"

# TAPS
# Rows are cut back by the keep-out around each macro, so no cell sits in a macro's pin escape.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEPOUT) \
  -halo_width_y $::env(MACRO_KEEPOUT)

save_stage 2_floorplan
