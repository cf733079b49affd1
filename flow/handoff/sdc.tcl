source [file join [file dirname [info script]] session.tcl]

# CORNERS
# Both corners are loaded, as in the flow's stages, so the register that the port delays count from is
# the one nearest the mean clock arrival at both.
define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(HANDOFF_DATABASE)
read_spef -corner slow $::env(HANDOFF_SPEF)
read_spef -corner fast $::env(HANDOFF_SPEF)

# CONSTRAINTS OF ONE MODE
# The level's SDC takes SIGNOFF_MODE and CORE_PERIOD_PS from the environment.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_CONSTRAINTS)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "wrote $::env(SIGNOFF_MODE) constraints of [[ord::get_db_block] getName] from $::env(HANDOFF_DATABASE)"
