# LEAF BUFFERS BESIDE THEIR REGISTERS
# Sourced by the top's tree stage right after the tree builder, with placement parasitics estimated.
# In the top's 10 um south strip the builder can leave a leaf buffer far from its registers: on the
# r14 views, spine tap 3's token clock had two leaf buffers at x = 683.9 um whose 16 registers stood at
# 553.8 to 593.2 um, and those clock pins read 170 ps of slew at the slow corner (limit 60 ps at
# typical). The clock pins of registers and clock gates on each net are grouped by distance (a pin joins a group within
# 20 um of one of its pins). A group further than 30 um from its buffer, with a clock pin over 45 ps
# at the slow corner (routing added about 18% to this estimate in that run), gets a buffer of its own
# at its middle; where a tree buffer of the builder's (clkbuf_*) has one group and nothing else to
# drive, it moves there instead. A repeater (wire*, max_length*) stays where its wire needs it. The
# later detailed placement legalizes them all.
set leaf_group_gap [expr {20.0 * $dbu}]
set leaf_group_distance [expr {30.0 * $dbu}]
set leaf_group_slew 45.0

proc leaf_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Single-linkage groups of {iterm x y} items, in Manhattan distance.
proc leaf_groups {items gap} {
  set groups {}
  set left $items
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach item $left {
        lassign $item - x y
        set near 0
        foreach member $group {
          lassign $member - mx my
          if {abs($x - $mx) + abs($y - $my) <= $gap} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend group $item
          set grown 1
        } else {
          lappend rest $item
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return $groups
}

lassign [leaf_clock_pin_slew] slew_before pin_before
set moved 0
set added 0
set moves {}
set inserts {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set out [$net getFirstOutput]
  if {$out eq "NULL"} continue
  set inst [$out getInst]
  if {[[$inst getMaster] isBlock]} continue
  set items {}
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $out} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]} {
      lappend items [concat [list $iterm] [iterm_center $iterm]]
    } else {
      incr others
    }
  }
  if {![llength $items]} continue
  lassign [iterm_center $out] dx dy
  set groups [leaf_groups $items $leaf_group_gap]
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {abs($cx - $dx) + abs($cy - $dy) <= $leaf_group_distance} continue
    set pins [lmap item $group {set iterm [lindex $item 0]; string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set group_slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] slew_max}]]
    if {$group_slew <= $leaf_group_slew} continue
    if {[llength $groups] == 1 && $others == 0 && [string match clkbuf_* [$inst getName]]} {
      lappend moves [list $inst [expr {$cx - [[$inst getMaster] getWidth] / 2}] [expr {$cy - [[$inst getMaster] getHeight] / 2}]]
      puts [format "clock tree: %s moves %.1f um to its %d registers (%.1f ps)" [$inst getName] \
        [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}] [llength $group] $group_slew]
      incr moved
      continue
    }
    lappend inserts [list [$net getName] $pins [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [format "%d registers of %s, %.1f um from its buffer (%.1f ps)" [llength $group] [$net getName] \
      [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}] $group_slew]]
  }
}
# The buffers move first, and the wires are estimated again before any buffer is inserted: once
# insert_buffer has run, the estimate is kept up to date only for the nets that the resizer changed,
# and a moved buffer's net kept its old slews.
foreach move $moves {
  lassign $move inst x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
foreach insert $inserts {
  lassign $insert net_name pins x y what
  set name clock_leaf_group_${added}
  # One get_pins a name: a list of escaped names in one argument matched only some of them.
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net_name -load_pins [lmap pin $pins {get_pins $pin}] \
    -location [list $x $y] -buffer_name $name -net_name $name
  puts "clock tree: $name drives $what"
  incr added
}
# The slews read for the groups above stayed cached in the timer through the new estimate: the
# delays are found once with the new wires, then invalidated and found again.
estimate_parasitics -placement
sta::find_delays
sta::delays_invalid
lassign [leaf_clock_pin_slew] slew_after pin_after
puts [format "clock tree: %d leaf buffers moved and %d added beside their registers; worst clock pin slew %.1f ps at %s before, %.1f ps at %s after (slow corner, placement estimate)" \
  $moved $added $slew_before $pin_before $slew_after $pin_after]
