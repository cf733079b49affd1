source $::env(BUILD_DIR)/synth/objects/vars.tcl
set level $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set view_dir $::env(ABSTRACT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $view_dir

# ONE CORNER
# Every view is written in a session of its own. With two corners loaded, the fast view gets the slow
# clock-to-output and hides hold misses at the top.
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
set cell_libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)] $corner]
set macro_libraries [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]
foreach file [concat $cell_libraries $macro_libraries] {
  read_liberty $file
}
read_db $::env(ABSTRACT_DATABASE)

# CONSTRAINTS
# write_timing_model counts the input driving cell into every arc (about 25 ps on ASAP7), so the
# partition's SDC is read here without its set_driving_cell lines. Its input delays go too: the model is
# the same to the last digit without them, and the checks' measure (flow/scripts/slew_views.tcl) sets
# each input's delay against each clock, which an input delay with a reference pin would refuse.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set views_sdc $view_dir/${level}_views.sdc
set target [open $views_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|input_delay)\s}] "\n"]
close $target

# PARASITICS AND CLOCKS
# A routed partition is read with its extracted parasitics and its built tree, so the views carry the
# tree's insertion delay. A placed one has ideal clocks and estimated wires, and no source latency.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $views_sdc
  read_spef $::env(ABSTRACT_SPEF)
} else {
  read_sdc $views_sdc
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# VIEWS
source [file join [file dirname [info script]] .. scripts slew_views.tcl]
write_slew_indexed_model ${level}_$corner $level $view_dir/${level}_$corner.lib $view_dir/by_transition
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
puts "wrote $corner views of $level from $::env(ABSTRACT_DATABASE)"
