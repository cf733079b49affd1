# PARTITION CLOCK BALANCE ON GLOBAL ROUTES
# Sourced at the end of the top's clock-tree stage, after repair, with the partitions' clock pins on
# their repeater lines and delay buffers.
#
# The tree stage balances each partition's registers to the top's registers on placement estimates,
# and there they all lay within 5 ps at the slow corner (run top12). Once routed and extracted, the
# partitions lay from 30 ps before to 13 ps after the top's registers, and the views' spread showed up
# in flat timing as -7.8 ps of hold at the fast corner on the key ports of pipe 3. The placement
# estimate misses the top's own tree by 38 ps, and the repeater lines by 5 to 46 ps. Global routes
# track the extracted arrivals within about 13 ps (top12's routes read -23 to +7 ps), so the
# partitions are balanced again on them, at both corners: a partition whose registers arrive earlier
# than the top's by more than about half a delay buffer, on the mean of the slow and fast figures, gets
# more delay buffers at its pin. A late partition is only reported: its line has no spare delay.
#
# Expects from the tree stage: block, dbu, partition_clocks and view_latency (slow).

set balance_fast_latency {}
foreach library $::env(FAST_ADDITIONAL_LIBS) {
  set source [open $library]
  set text [read $source]
  close $source
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> master
  foreach kind {min max} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\u007b\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 71 "$library has no ${kind}_clock_tree_path arc on its clock pin"
    }
    dict set balance_fast_latency $master $kind [expr {$value * 1e-12}]
  }
}

proc balance_mean {} {
  set sum {slow 0.0 fast 0.0}
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    foreach corner {slow fast} {
      dict set sum $corner [expr {[dict get $sum $corner] + [dict get $corners $corner]}]
    }
    incr count
  }
  return [dict create slow [expr {[dict get $sum slow] / $count}] fast [expr {[dict get $sum fast] / $count}]]
}

# Where the partition's registers stand against the top's, at each corner and on their mean (s).
proc balance_error {iterm mean} {
  global view_latency balance_fast_latency
  sta::worst_slack_cmd max
  set master [[[$iterm getInst] getMaster] getName]
  set pin [sta::find_pin [[$iterm getInst] getName]/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set slow [expr {[dict get $arrival clk slow] + ([dict get $view_latency $master min] + \
    [dict get $view_latency $master max]) / 2.0 - [dict get $mean slow]}]
  set fast [expr {[dict get $arrival clk fast] + ([dict get $balance_fast_latency $master min] + \
    [dict get $balance_fast_latency $master max]) / 2.0 - [dict get $mean fast]}]
  return [list $slow $fast [expr {($slow + $fast) / 2.0}]]
}

proc balance_report {label mean} {
  global partition_clocks
  foreach iterm $partition_clocks {
    lassign [balance_error $iterm $mean] slow fast both
    puts [format "clock balance (%s): %-10s registers %+6.1f ps at slow, %+6.1f ps at fast, %+6.1f ps on their mean" \
      $label [[$iterm getInst] getName] [expr {$slow * 1e12}] [expr {$fast * 1e12}] [expr {$both * 1e12}]]
  }
}

proc balance_routes {} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
}

balance_routes
set balance_mean_now [balance_mean]
balance_report "global routes" $balance_mean_now

# Each delay buffer goes between the pin and its net, so it drives the partition's clock pin. There a
# BUFx8 added 14 to 22 ps on the mean of the two corners (top12's routes), so each partition's step is
# taken from what its last change gave, starting at 16 ps. A partition that is off by more than 0.6 of
# a step, early or late, gets buffers of this stage added or removed. (At half a step pipe 3 took a
# buffer in one round and gave it back in the next, top13.) The resizer's insert_buffer stops with a
# floating-point exception once global routes exist, so the buffers are made in the database and
# legalised by the detailed placer.
set balance_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set balance_added 0
set balance_stages {}
set balance_step {}
set index 0
foreach iterm $partition_clocks {
  dict set balance_stages $index 0
  dict set balance_step $index 16e-12
  incr index
}

proc balance_add {iterm index} {
  global block dbu balance_buffer balance_stages
  set stage [dict get $balance_stages $index]
  set name partition_clock_balance_${index}_$stage
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $balance_buffer $name]
  # A net may not share its instance's name in the netlist (Verilator stops on it).
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - 3 * $dbu}]
  $buffer setPlacementStatus PLACED
  dict set balance_stages $index [expr {$stage + 1}]
}

proc balance_remove {iterm index} {
  global block balance_stages
  set stage [expr {[dict get $balance_stages $index] - 1}]
  set buffer [$block findInst partition_clock_balance_${index}_$stage]
  set net [$iterm getNet]
  if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne $net} {
    utl::error FLW 72 "partition_clock_balance_${index}_$stage does not drive [[$iterm getInst] getName]/clk"
  }
  set feed [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $feed
  dict set balance_stages $index $stage
}

for {set round 0} {$round < 3} {incr round} {
  set changes {}
  set index 0
  foreach iterm $partition_clocks {
    set error [lindex [balance_error $iterm $balance_mean_now] 2]
    set step [dict get $balance_step $index]
    set count 0
    if {abs($error) > 0.6 * $step} {
      set count [expr {max(-[dict get $balance_stages $index], min(8, int(round(-$error / $step))))}]
    }
    for {set n 0} {$n < $count} {incr n} {
      balance_add $iterm $index
    }
    for {set n 0} {$n < -$count} {incr n} {
      balance_remove $iterm $index
    }
    if {$count != 0} {
      dict set changes $index [list $count $error]
    }
    incr index
  }
  if {[dict size $changes] == 0} break
  global_connect
  detailed_placement
  balance_routes
  set balance_mean_now [balance_mean]
  balance_report "round [expr {$round + 1}]" $balance_mean_now
  dict for {index change} $changes {
    lassign $change count before
    set after [lindex [balance_error [lindex $partition_clocks $index] $balance_mean_now] 2]
    set step [expr {($after - $before) / $count}]
    if {$step > 5e-12} {
      dict set balance_step $index $step
    }
  }
}
set balance_added 0
dict for {index stages} $balance_stages {
  incr balance_added $stages
}
puts "clock balance: $balance_added delay buffers added at partition clock pins"
