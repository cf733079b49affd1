source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's supply pins, where the
# top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source $::env(PROJECT_ROOT)/flow/scripts/straps.tcl
add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing -pitch $::m5_strap_pitch \
  -offset $::m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAMs bring their supply on M4 bars across the whole macro. The core's M5 straps run over
# them and drop a via on every bar they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.16 2.16 2.16 2.16} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M5 STRAPS CLEAR OF MEMORY PIN EDGES
# The floor plan moved the memories so that no strap crosses their supply bars beside the pin edges;
# the straps as drawn are checked here (flow/scripts/straps.tcl).
set strap_misses [check_m5_strap_clearance]
if {$strap_misses} {
  utl::error FLW 21 "$strap_misses M5 straps stand beside a memory's pin edge"
}

# SUPPLY CHECK
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 20 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not placed yet, so only the grid, the macros and the taps are checked here.
check_power_grid -floorplanning -net VDD -error_file $::env(BUILD_DIR)/logs/grid_vdd.rpt
check_power_grid -floorplanning -net VSS -error_file $::env(BUILD_DIR)/logs/grid_vss.rpt

save_stage 3_pdn
