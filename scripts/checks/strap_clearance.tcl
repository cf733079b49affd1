# Checks a partition's M5 straps against the windows around its memories' pin edges
# (flow/scripts/straps.tcl). Reads CHECK_DATABASE; exits 1 if any strap stands in a window.
# Usage: CHECK_DATABASE=build/bfc_pipe/8_route.odb PROJECT_ROOT=. openroad -no_init -exit scripts/checks/strap_clearance.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PROJECT_ROOT)/flow/scripts/straps.tcl
if {[check_m5_strap_clearance]} {
  puts "strap clearance: FAIL ($::env(CHECK_DATABASE))"
  exit 1
}
puts "strap clearance: PASS ($::env(CHECK_DATABASE))"
