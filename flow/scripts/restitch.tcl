set block [ord::get_db_block]

proc bbox_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# PATH ORDER
# Items are lists that begin with x and y. The path starts at the point from, and if to is given it
# ends toward that point. Nearest neighbour first, then 2-opt until no reversal shortens the path.
proc scan_path {items from {to {}}} {
  set left $items
  set order {}
  set here $from
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set position 0
    foreach item $left {
      set length [distance $here $item]
      if {$length < $best_distance} {
        set best $position
        set best_distance $length
      }
      incr position
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }

  set points [concat [list $from] $order]
  set count [llength $order]
  if {[llength $to]} {
    lappend points $to
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set before [lindex $points [expr {$i - 1}]]
      set first [lindex $points $i]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set last [lindex $points $j]
        set gain [expr {[distance $before $first] - [distance $before $last]}]
        if {$j < $count || [llength $to]} {
          set after [lindex $points [expr {$j + 1}]]
          set gain [expr {$gain + [distance $last $after] - [distance $first $after]}]
        }
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set first [lindex $points $i]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $points 1 $count]
}

# Leaves in path order from here toward the point toward, each leaf's flops in path order toward the
# next leaf.
proc group_flops {leaves here toward} {
  set flops {}
  set leaves [scan_path $leaves $here $toward]
  foreach leaf $leaves next [lrange $leaves 1 end] {
    set target [expr {[llength $next] ? [lrange $next 0 1] : $toward}]
    set ordered [scan_path [lindex $leaf 2] $here $target]
    lappend flops {*}$ordered
    set here [lrange [lindex $ordered end] 0 1]
  }
  return $flops
}

# The flop nearest the point among those whose clock arrives within 15 ps of the registers' mean at
# every corner, or failing that the one nearest the mean. Sign-off holds port registers to 46 ps of
# the mean, and routing moves the arrival by a few picoseconds. Near the rebuild engine's scan pins no
# ungated flop is that close, so a gated one may end a chain. A synchronizer's first stage never does.
proc end_flop {leaves point offsets excluded} {
  set best {}
  set best_score Inf
  foreach leaf $leaves {
    foreach flop [lindex $leaf 2] {
      set name [[lindex $flop 2] getName]
      if {[string match *meta_q* $name] || $flop in $excluded} continue
      set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : Inf}]
      set score [expr {$offset <= 15e-12 ? [distance $flop $point] : 1e12 + $offset * 1e15}]
      if {$score < $best_score} {
        set best $flop
        set best_score $score
      }
    }
  }
  return $best
}

# The leaves without the first flop and without the last flop's leaf, which is stitched at the end.
proc inner_leaves {leaves first last} {
  set kept {}
  foreach leaf $leaves {
    if {[lindex $leaf 2 0 3] eq [lindex $last 3]} continue
    set flops [lsearch -all -inline -not -exact [lindex $leaf 2] $first]
    if {[llength $flops]} {
      lappend kept [lreplace $leaf 2 2 $flops]
    }
  }
  return $kept
}

# CLOCK LEAVES AND GATES
# The leaf is the buffer that drives a flop's CLK. Its group is the first cell above the leaf that is
# not a buffer or inverter (a clock gate), or the clock port.
# A level whose chains each hold one clock's flops (the top) sets restitch_domains to a dict of chain
# index and clock; the flops of other clocks, such as none at a partition, are left alone.
if {![info exists restitch_domains]} {
  set restitch_domains {}
}
set domain_clocks [lsort -unique [dict values $restitch_domains]]
set leaves [dict create]
set gates [dict create]
set leaf_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[llength $domain_clocks]} {
    set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
    if {$clock ni $domain_clocks} continue
  } else {
    set clock clk
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
  while {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  set gate [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  dict set gates $leaf $gate
  dict set leaf_clocks $leaf $clock
  dict lappend leaves $leaf [list {*}[bbox_centre [$inst getBBox]] $inst $leaf]
}

set offsets [dict create]
foreach clock [expr {[llength $domain_clocks] ? $domain_clocks : "clk"}] {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set offset 0
    dict for {corner time} $corners {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    dict set offsets [[sta::sta_to_db_inst [$pin instance]] getName] $offset
  }
}

set units {}
set gated [dict create]
set gate_clocks [dict create]
set total 0
dict for {leaf flops} $leaves {
  set x 0
  set y 0
  foreach flop $flops {
    incr x [lindex $flop 0]
    incr y [lindex $flop 1]
  }
  set count [llength $flops]
  set entry [list [expr {$x / $count}] [expr {$y / $count}] $flops]
  set gate [dict get $gates $leaf]
  if {$gate eq "port"} {
    lappend units [list {*}[lrange $entry 0 1] $count $gate [list $entry] [dict get $leaf_clocks $leaf]]
  } else {
    dict lappend gated $gate $entry
    dict set gate_clocks $gate [dict get $leaf_clocks $leaf]
  }
  incr total $count
}
dict for {gate group} $gated {
  set x 0
  set y 0
  set count 0
  foreach leaf $group {
    set size [llength [lindex $leaf 2]]
    incr x [expr {[lindex $leaf 0] * $size}]
    incr y [expr {[lindex $leaf 1] * $size}]
    incr count $size
  }
  lappend units [list [expr {$x / $count}] [expr {$y / $count}] $count $gate $group [dict get $gate_clocks $gate]]
}

# CHAIN SPLIT
# Chains take whole clock gates and ungated leaves from west to east, so each gate's group lies in one
# chain and the lengths differ by at most one group. With domains, each chain takes its clock's.
set members [dict create]
if {[llength $domain_clocks]} {
  set chains [lsort -integer [dict keys $restitch_domains]]
  foreach unit $units {
    dict for {index clock} $restitch_domains {
      if {[lindex $unit 5] eq $clock} {
        dict lappend members $index $unit
      }
    }
  }
} else {
  set chains {}
  foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
      lappend chains $index
    }
  }
  set chains [lsort -integer $chains]
  set units [lsort -integer -index 0 $units]
  set taken 0
  set chain 0
  foreach unit $units {
    set size [lindex $unit 2]
    if {$chain < [llength $chains] - 1 && $taken + $size / 2.0 > $total * ($chain + 1) / double([llength $chains])} {
      incr chain
    }
    dict lappend members [lindex $chains $chain] $unit
    incr taken $size
  }
}

# CHAIN PORTS
# Every chain is checked before any is stitched again, since the first flop of one chain may move
# to another.
set heads [dict create]
set tails [dict create]
foreach index $chains {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  # The top's own scan inputs pass a port buffer first.
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set port_buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  set on_head 0
  foreach iterm [$head getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr on_head
    }
  }
  if {$on_head != 1 || ![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    utl::error FLW 70 "scan chain $index does not run from port scan_in\[$index\] to a buffer at scan_out\[$index\]"
  }
  dict set heads $index $head
  dict set tails $index [$port_buffer findITerm A]
}

set wire_before 0
set wire_after 0
foreach index $chains {
  set start [bbox_centre [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]]
  set finish [bbox_centre [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]]

  # CHAIN ENDS
  set ungated {}
  set groups {}
  foreach unit [dict get $members $index] {
    if {[lindex $unit 3] eq "port"} {
      lappend ungated {*}[lindex $unit 4]
    } else {
      lappend groups [list {*}[lrange $unit 0 1] [lindex $unit 4]]
    }
  }
  set every [concat $ungated {*}[lmap group $groups {lindex $group 2}]]
  set first [end_flop $every $start $offsets {}]
  set last [end_flop $every $finish $offsets [list $first]]
  if {![llength $first] || ![llength $last]} {
    utl::error FLW 72 "scan chain $index has fewer than two flops for its ends"
  }
  set end_leaf {}
  foreach leaf $every {
    if {[lindex $leaf 2 0 3] eq [lindex $last 3]} {
      set end_leaf [lreplace $leaf 2 2 [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact [lindex $leaf 2] $first] $last]]
    }
  }
  set remaining [inner_leaves $ungated $first $last]
  set groups [lmap group $groups {
    set leaves [inner_leaves [lindex $group 2] $first $last]
    if {![llength $leaves]} continue
    lreplace $group 2 2 $leaves
  }]

  # ORDER
  # Ungated leaves first, out from the first flop, then the gated groups back toward the last flop's
  # leaf, each group entered once. The end flops and the last flop's leaf may add a gate change or two.
  set order [concat [list $first] [group_flops $remaining [lrange $first 0 1] {}]]
  set here [lrange [lindex $order end] 0 1]
  set groups [scan_path $groups $here [lrange $last 0 1]]
  foreach group $groups next [lrange $groups 1 end] {
    set toward [expr {[llength $next] ? [lrange $next 0 1] : [lrange $last 0 1]}]
    set flops [group_flops [lindex $group 2] $here $toward]
    lappend order {*}$flops
    set here [lrange [lindex $flops end] 0 1]
  }
  if {[llength [lindex $end_leaf 2]]} {
    lappend order {*}[scan_path [lindex $end_leaf 2] $here [lrange $last 0 1]]
  }
  lappend order $last
  set expected 0
  foreach unit [dict get $members $index] {
    incr expected [lindex $unit 2]
  }
  if {[llength $order] != $expected} {
    utl::error FLW 73 "scan chain $index orders [llength $order] of its $expected flops"
  }

  # STITCH
  set previous [dict get $heads $index]
  set here $start
  set last_leaf ""
  set leaf_changes 0
  set gate_changes 0
  foreach flop $order {
    lassign $flop x y inst leaf
    set si [$inst findITerm SI]
    set driver [[$si getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set wire_before [expr {$wire_before + [distance $flop [bbox_centre [[$driver getInst] getBBox]]]}]
    }
    set wire_after [expr {$wire_after + [distance $flop $here]}]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr leaf_changes
      if {[dict get $gates $leaf] ne [dict get $gates $last_leaf]} {
        incr gate_changes
      }
    }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set here [list $x $y]
    set last_leaf $leaf
  }
  set tail [dict get $tails $index]
  $tail disconnect
  $tail connect $previous
  puts [format "scan chain %d: %d flops, %d gate changes, %d leaf changes, %s to %s (%.1f and %.1f ps from the mean)" \
    $index [llength $order] $gate_changes $leaf_changes [[lindex $first 2] getName] [[lindex $last 2] getName] \
    [expr {[dict get $offsets [[lindex $first 2] getName]] * 1e12}] [expr {[dict get $offsets [[lindex $last 2] getName]] * 1e12}]]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "scan chains: SI wire %.0f um, was %.0f um" [expr {$wire_after / double($dbu)}] [expr {$wire_before / double($dbu)}]]
