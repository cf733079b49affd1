# The counters' paths of a routed top, for the run record's comparison of B0 and B1 (review R3-2: the
# patch's saturation decision must not lengthen the counters' step path). Scratch STA on the top's own SPEF
# and the partitions' views named by the build's vars.tcl, func mode (scan_en at 0), without sign-off's
# derates and uncertainty, so its slacks are for comparison only. Run from the project's root:
#   BUILD_DIR=build/b0/bfc_top SDC_FILE=constraints/bfc_top.sdc CORE_PERIOD_PS=888.9 \
#     openroad -no_init -exit scripts/counter_paths.tcl
source [file join [file dirname [info script]] .. flow scripts open.tcl]
open_stage $::env(BUILD_DIR)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(BUILD_DIR)/9_final.spef
set_case_analysis 0 [get_ports scan_en]
set counter_pins {}
set step_pins {}
set valid_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match {g_counters*} $name]} continue
  foreach pin {D ENA} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend counter_pins [get_pins -of_objects [get_cells $name] -filter "name == $pin"]
      if {![string match {*valid_q*} $name]} {
        lappend step_pins [get_pins -of_objects [get_cells $name] -filter "name == $pin"]
      }
    }
  }
  if {[string match {*valid_q*} $name]} {
    lappend valid_pins [get_pins -of_objects [get_cells $name] -filter "name == D"]
  }
}
if {![llength $counter_pins] || ![llength $valid_pins]} {
  puts stderr "counter_paths: no counter registers in $::env(BUILD_DIR)/8_route.odb"
  exit 1
}
puts "== worst counter path (D and ENA of every counter cell)"
report_checks -path_delay max -to $counter_pins -digits 1 -corner slow
# In B1 the lookahead into valid_q can be the worst of all, so the step path is also given without it.
puts "== worst counter path other than valid_q D"
report_checks -path_delay max -to $step_pins -digits 1 -corner slow -format end -group_path_count 1
puts "== valid_q D"
report_checks -path_delay max -to $valid_pins -digits 1 -corner slow -format end -group_path_count 8 -endpoint_path_count 1
puts "== hold at the counters"
report_checks -path_delay min -to $counter_pins -digits 1 -corner fast -format end -group_path_count 3
