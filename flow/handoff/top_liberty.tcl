source [file join [file dirname [info script]] session.tcl]
set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)

# ONE CORNER
# Every corner is written in a session of its own, as the partitions' abstracts are. With two corners
# loaded, the fast view would get the slow clock-to-output.
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# write_timing_model counts the input driving cell into every arc, so the SDC is read without its
# set_driving_cell and set_input_delay lines, as for the partitions (flow/bfc_top/abstract.tcl).
set source [open $::env(HANDOFF_CONSTRAINTS)]
set lines [split [read $source] "\n"]
close $source
file mkdir $::env(HANDOFF_WORK)
set views_sdc $::env(HANDOFF_WORK)/${level}_views_$corner.sdc
set target [open $views_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|input_delay)\s}] "\n"]
close $target
set ::clock_tree_built 1
read_constraints $views_sdc

source [file join [file dirname [info script]] .. scripts slew_views.tcl]
write_slew_indexed_model ${level}_$corner $level $::env(HANDOFF_LIBERTY) $::env(HANDOFF_WORK)/by_transition_$corner 1
puts "wrote the $corner Liberty of $level from $::env(HANDOFF_DATABASE)"
