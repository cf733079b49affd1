read_db $::env(HANDOFF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "wrote the abstract of [[ord::get_db_block] getName] from $::env(HANDOFF_DATABASE)"
