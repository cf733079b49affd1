source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use [get_lib_cells */SDFH*]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, whose arrival is unrelated to the
# registers'. Their clock pins are taken off the clock net here and hung on the register tree after
# it is built (design review DR-10).
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins set aside"

# TREE
# Wire RC for the clock is M5's (open.tcl), the layer that the tree mostly routes on. The platform's
# default estimate is more than twice as resistive.
# A level whose gated registers spread along an edge sets a smaller leaf cluster, which keeps the
# slew at their clock pins under the kit's 60 ps at the typical corner.
set cluster_args {}
if {[info exists ::env(CTS_LEAF_DIAMETER)]} {
  lappend cluster_args -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER) -sink_clustering_size $::env(CTS_LEAF_SIZE)
}
set_placement_padding -global -left 0 -right 0
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets {*}$cluster_args
detailed_placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree built. Port budgets then count from the registers' mean
# arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Nearly every register sits behind a clock gate, so no ungated tree net arrives as late as the
# registers do. Each SRAM clock pin joins the nearest ungated tree net instead, through a chain of
# buffers that brings it to SRAM_CLOCK_EARLY before the registers' mean arrival at the slow corner. The
# SRAMs' inputs gain that much hold margin, and their read data that much setup time.
proc slow_arrival {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
}

set latencies [::clock_arrival::latencies]
set sum 0.0
set count 0
dict for {pin corners} [dict get $latencies clk] {
  set sum [expr {$sum + [dict get $corners slow]}]
  incr count
}
set mean [expr {$sum / $count}]
set target [expr {$mean - $::env(SRAM_CLOCK_EARLY) * 1e-12}]
puts [format "clock tree: %d registers, mean arrival %.1f ps at the slow corner" $count [expr {$mean * 1e12}]]

# Only nets reached from the clock port through tree buffers qualify, since a net behind a clock
# gate would gate the SRAM too.
set taps {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend front $output
    set arrival [slow_arrival [$inst getName]/Y]
    if {$arrival > $target - 50e-12} continue
    lassign [$inst getLocation] x y
    lappend taps [list $output $x $y $arrival]
  }
}
if {[llength $sram_clocks] && ![llength $taps]} {
  utl::error FLW 60 "no ungated tree net arrives before the SRAMs' target"
}

# Each SRAM gets a buffer of its own beside the tap's driver, so the SRAMs do not load the tree
# net with their long wires. Buffers next to the SRAM then make up the rest of the delay.
set index 0
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  lassign [[$iterm getInst] getLocation] mx my
  set best {}
  set best_distance Inf
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  lassign $best net x y arrival
  $iterm connect $net
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins [get_pins [[$iterm getInst] getName]/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_root_$index -net_name sram_clock_$index
  estimate_parasitics -placement
  incr index
}

set index 0
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]/clk
  set pin_box [$iterm getBBox]
  set location [list [expr {[$pin_box xMin] / double($dbu) - 1.0}] [expr {[$pin_box yMin] / double($dbu)}]]
  set stages 1
  while {[slow_arrival $name] < $target - 10e-12 && $stages < 12} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [get_pins $name] \
      -location $location -buffer_name sram_clock_delay_${index}_$stages -net_name sram_clock_${index}_$stages
    estimate_parasitics -placement
    incr stages
  }
  incr index
}
foreach entry $sram_clocks {
  set name [[[lindex $entry 0] getInst] getName]/clk
  puts [format "clock tree: %s arrives at %.1f ps, %.1f ps before the registers' mean" $name \
    [expr {[slow_arrival $name] * 1e12}] [expr {($mean - [slow_arrival $name]) * 1e12}]]
}
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by position before the tree existed, and links between flops under
# different clock gates took 3,674 of the pipe's 4,935 hold buffers. They are stitched again along the
# tree before repair (run r11: 1,595 hold buffers routed), and the partitions' outlines are derived from
# re-stitched runs (run r13). SCAN_RESTITCH = 0 keeps the chains of placement, for comparison only.
if {![info exists ::env(SCAN_RESTITCH)] || $::env(SCAN_RESTITCH)} {
  estimate_parasitics -placement
  source [file join [file dirname [info script]] restitch.tcl]
}

estimate_parasitics -placement
set path_report $::env(BUILD_DIR)/logs/cts_clock_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $path_report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $path_report

# REPAIR
# Setup first, then hold at both corners. The hold margin covers the few picoseconds by which flat
# timing across the hierarchy reads worse than the partition alone.
repair_design -max_utilization $::env(REPAIR_UTILIZATION) -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
if {$::env(SETUP_SCAN_EN_LOW)} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) -repair_tns 100
if {$::env(SETUP_SCAN_EN_LOW)} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) -max_buffer_percent 40
detailed_placement
check_placement -verbose

# The mirroring step runs in a process of its own (cts_mirror.tcl), on this database as written.
save_stage 6_1_cts
