source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
open_stage $::env(BUILD_DIR)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps serve the top's own cells in the ring column, the strip and the north
# band. M7 runs north to south over everything, and M8 and M9 carry the mesh. The top's supply pins
# are its M9 straps.
# Pitches: with M7 every 10.8 um and M8 and M9 every 21.6 um, the top's own static drop read 1.79%
# at pipe 1 (run top12), and with the pipe's own 0.93% the sum broke the 1.85% that A0 is held to.
# Most of that drop is in the M7 and M8 runs between the M9 straps and the partitions' M6 straps.
# M7 every 5.4 um and M8 and M9 every 10.8 um read 0.54% on the same floor plan and power.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 10.8 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 arrays stand 34 nm apart and the deck wants 45 nm, so the cut pitch is set here and
# in the partition grid below.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire checks. 0.114 um spaces the cuts apart.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supply on M6 straps across the whole block. The top's M7 straps cross
# them and drop a via array on every strap of their own net.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# SUPPLY CHECK
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 55 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -floorplanning -net VDD -error_file $::env(BUILD_DIR)/logs/grid_vdd.rpt
check_power_grid -floorplanning -net VSS -error_file $::env(BUILD_DIR)/logs/grid_vss.rpt

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops any drop analysis (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

save_stage 3_pdn
