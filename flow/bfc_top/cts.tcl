source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
open_stage $::env(BUILD_DIR)/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use [get_lib_cells */SDFH*]

# PARTITION CLOCK PINS
# The partitions' registers see the clock one view latency after their pins. Their pins are taken off
# the clock net for the tree builder and joined later at a point of the top's tree that arrives that
# much before the top's own registers.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend partition_clocks $iterm
  $iterm disconnect
}
puts "clock tree: [llength $partition_clocks] partition clock pins set aside"

# VIEW LATENCIES
# Each view's slow Liberty gives the earliest and latest register arrival behind its clock pin. Their
# middle stands for the partition's mean.
set view_latency {}
foreach library $::env(ADDITIONAL_LIBS) {
  set source [open $library]
  set text [read $source]
  close $source
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> master
  foreach kind {min max} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\u007b\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 70 "$library has no ${kind}_clock_tree_path arc on its clock pin"
    }
    dict set view_latency $master $kind [expr {$value * 1e-12}]
  }
  puts [format "clock tree: %s registers at %.1f to %.1f ps behind its clock pin" $master \
    [expr {[dict get $view_latency $master min] * 1e12}] [expr {[dict get $view_latency $master max] * 1e12}]]
}

# TREE
# No non-default rule: the only routing markers that sign-off found at top10 were end-of-line rules
# between a leaf net with the double-spacing rule and its neighbour. Leaf clusters of 30 um (top11)
# left leaves of 120 um along the strip, so the top keeps the builder's own clustering.
set_placement_padding -global -left 0 -right 0
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/bfc_top/leaf_groups.tcl

proc slow_arrival {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# TOP REGISTER DELAY
# The top's tree is shallower than the partitions'. Where a partition would need its pin ahead of
# the top's clock port, the top's registers are delayed instead, by buffers ahead of the tree's root.
set mean [mean_register_arrival]
set deepest 0.0
dict for {master latency} $view_latency {
  set deepest [expr {max($deepest, ([dict get $latency min] + [dict get $latency max]) / 2.0)}]
}
set margin 60e-12
set root_net [[$block findBTerm clk] getNet]
set stages 0
while {$mean - $deepest < $margin && $stages < 20} {
  set root [lindex [$root_net getITerms] 0]
  lassign [[$root getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$root_net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay_$stages -net_name clock_delay_$stages
  estimate_parasitics -placement
  set mean [mean_register_arrival]
  incr stages
}
puts [format "clock tree: %d delay buffers ahead of the root, registers' mean arrival %.1f ps" $stages \
  [expr {$mean * 1e12}]]

# PARTITION PINS ON THE TREE
# The tree's ungated nets near the east end already arrive too late, so each partition pin is fed
# from the clock port itself, by a line of repeaters about every 80 um from the port, and then
# through delay buffers beside the pin until it reaches its target.
set clock_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {max([$port_box yMax], [[$block getCoreArea] yMin])}]
set spacing [expr {80.0 * $dbu}]
set index 0
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set name [$inst getName]/clk
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance [expr {abs($port_x - $px) + abs($port_y - $py)}]
  $iterm connect $clock_net
  estimate_parasitics -placement
  set repeaters [expr {max(1, int(ceil($distance / $spacing)))}]
  for {set step 0} {$step < $repeaters} {incr step} {
    set fraction [expr {double($step) / $repeaters}]
    set location [list [expr {($port_x + $fraction * ($px - $port_x)) / double($dbu)}] \
      [expr {($port_y + $fraction * ($py - $port_y)) / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [get_pins $name] \
      -location $location -buffer_name partition_clock_repeater_${index}_$step -net_name partition_clock_${index}_$step
    estimate_parasitics -placement
  }
  incr index
}

proc partition_target {iterm mean} {
  global view_latency
  set latency [dict get $view_latency [[[$iterm getInst] getMaster] getName]]
  return [expr {$mean - ([dict get $latency min] + [dict get $latency max]) / 2.0}]
}

# TOP TREE DELAY FOR THE LATEST PARTITION
# A repeater line cannot arrive earlier than its wire allows. Where a partition pin is later than its
# target, the top's own tree is delayed by that much, ahead of its root, and the other partitions
# get delay buffers below.
set lateness 0.0
foreach iterm $partition_clocks {
  set name [[$iterm getInst] getName]/clk
  set lateness [expr {max($lateness, [slow_arrival $name] - [partition_target $iterm $mean])}]
}
set top_mean $mean
set stages 0
while {$mean < $top_mean + $lateness && $stages < 12} {
  set tree_loads {}
  foreach load [$clock_net getITerms] {
    if {![string match partition_clock_repeater_* [[$load getInst] getName]]} {
      lappend tree_loads [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$clock_net getName] -load_pins [get_pins $tree_loads] \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 1.0}]] \
    -buffer_name top_clock_delay_$stages -net_name top_clock_delay_$stages
  estimate_parasitics -placement
  set mean [mean_register_arrival]
  incr stages
}
puts [format "clock tree: latest partition pin %.1f ps behind its target, %d delay buffers ahead of the top's tree, registers' mean arrival %.1f ps" \
  [expr {$lateness * 1e12}] $stages [expr {$mean * 1e12}]]

set index 0
foreach iterm $partition_clocks {
  set name [[$iterm getInst] getName]/clk
  set target [partition_target $iterm $mean]
  set pin_box [$iterm getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu - 2.0}]]
  set stages 0
  while {[slow_arrival $name] < $target - 10e-12 && $stages < 16} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [get_pins $name] \
      -location $location -buffer_name partition_clock_delay_${index}_$stages -net_name partition_clock_delay_${index}_$stages
    estimate_parasitics -placement
    incr stages
  }
  incr index
}
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set latency [dict get $view_latency [[$inst getMaster] getName]]
  set pin_arrival [slow_arrival [$inst getName]/clk]
  set inside [expr {$pin_arrival + ([dict get $latency min] + [dict get $latency max]) / 2.0}]
  puts [format "clock tree: %s pin at %.1f ps, its registers at %.1f ps, top registers at %.1f ps" \
    [$inst getName] [expr {$pin_arrival * 1e12}] [expr {$inside * 1e12}] [expr {$mean * 1e12}]]
}
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
# Chains 10 and 11 were stitched by position before the tree existed, so neighbours sat on leaves of
# different clock gates: before repair 2,940 scan inputs missed hold by up to 84 ps, and 4,563 hold
# buffers ran into the resizer's buffer limit (RSZ-0060). Each chain is stitched again along its
# clock's tree, gate group by gate group, with its ends near its ports on flops within 15 ps of the
# mean arrival.
set restitch_domains {10 clk 11 ring_clk}
source $::env(PROJECT_ROOT)/flow/scripts/restitch.tcl
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# PARTITION BALANCE ON GLOBAL ROUTES
source $::env(PROJECT_ROOT)/flow/bfc_top/balance.tcl
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
set worst_clock_slew 0.0
set worst_clock_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
}
puts "clock tree: worst clock pin slew $worst_clock_slew (slow corner, placement estimate) at $worst_clock_pin"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 6_cts
