source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/6_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_dont_use [get_lib_cells */SDFH*]

# MIRRORING
# The tree stage's last step, in a process of its own. Run in the tree stage's process, after the
# tree, the repairs and the detailed placement, optimize_mirroring did not repeat: on one database,
# identical to the byte as written just before the step, three runs at four threads mirrored 6,617,
# 6,618 and 6,619 of the engine's cells (run record r22). Run on that database as read from the file,
# it mirrored 6,617 in each of four runs, at one thread and at four.
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 6_cts
