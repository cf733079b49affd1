# M5 STRAPS
# A strap that crosses a memory's M4 supply bars beside its pin edge drops a VIA45 whose M4 pad stands
# closer than the M4 spacing to the router's wire ends on the pins (top18: 16 gaps of 37 nm at the
# pipe's u_key_b3). The floor plan moves each group of abutting memories by whole sites until no strap
# stands in a window around any pin edge, and the grid stage checks the straps as drawn.
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::m5_strap_pitch 5.4
set ::m5_strap_offset 0.3
# The window reaches this far outside the macro from its pin edge and this far inside it (um).
set ::pin_edge_outside 0.2
set ::pin_edge_inside 0.5

# The memories: the kit's SRAM macros. A hardened partition at the top is a block too, but not one.
proc is_memory {inst} {
  return [expr {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]}]
}

# Pin edges of a block instance: {x inside} pairs, x in um, inside +1 where the macro lies east of the
# edge (pins on its west side) and -1 where it lies west. A macro with no signal pin on a vertical
# edge gives none.
proc memory_pin_edges {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$low eq "" || [$pin xMin] < $low} {
      set low [$pin xMin]
    }
    if {$high eq "" || [$pin xMax] > $high} {
      set high [$pin xMax]
    }
  }
  set edges {}
  if {$low eq ""} {
    return $edges
  }
  set near [expr {0.1 * $dbu}]
  if {abs($low - [$box xMin]) < $near} {
    lappend edges [list [expr {[$box xMin] / double($dbu)}] 1]
  }
  if {abs($high - [$box xMax]) < $near} {
    lappend edges [list [expr {[$box xMax] / double($dbu)}] -1]
  }
  return $edges
}

# The window around a pin edge, {low high} in um.
proc pin_edge_window {x inside} {
  if {$inside > 0} {
    return [list [expr {$x - $::pin_edge_outside}] [expr {$x + $::pin_edge_inside}]]
  }
  return [list [expr {$x - $::pin_edge_inside}] [expr {$x + $::pin_edge_outside}]]
}

# 1 if a strap of the planned grid (core west edge at core_left um) overlaps the window of a pin edge.
proc planned_strap_in_window {core_left x inside} {
  lassign [pin_edge_window $x $inside] low high
  set half [expr {$::m5_strap_width / 2.0}]
  foreach step {0 1} {
    set base [expr {$core_left + $::m5_strap_offset + $step * ($::m5_strap_width + $::m5_strap_spacing)}]
    set first [expr {int(floor(($low - $half - $base) / $::m5_strap_pitch))}]
    set last [expr {int(ceil(($high + $half - $base) / $::m5_strap_pitch))}]
    for {set k $first} {$k <= $last} {incr k} {
      set centre [expr {$base + $k * $::m5_strap_pitch}]
      if {$centre + $half > $low && $centre - $half < $high} {
        return 1
      }
    }
  }
  return 0
}

# Moves each group of abutting or stacked memories east or west by whole sites, the least distance
# first, until none of its pin edges has a planned strap in its window. A group stays inside the core
# and at least min_gap um from the next group. Prints each move; stops with an error if a group
# finds no place within max_shift um.
proc clear_memory_pin_edges {site min_gap max_shift} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[is_memory $inst]} {
      lappend macros [list [expr {[[$inst getBBox] xMin] / double($dbu)}] $inst]
    }
  }
  # Groups: macros whose x extents overlap or stand less than 1 um apart, west to east.
  set groups {}
  set group {}
  set group_right ""
  foreach entry [lsort -real -index 0 $macros] {
    set inst [lindex $entry 1]
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
    if {$group_right ne "" && $left > $group_right + 1.0} {
      lappend groups $group
      set group {}
    }
    lappend group $inst
    set group_right [expr {$group_right eq "" ? $right : max($group_right, $right)}]
  }
  if {[llength $group]} {
    lappend groups $group
  }
  if {![llength $groups]} {
    puts "no memories to keep clear of the M5 straps"
    return
  }
  set steps [expr {int(floor($max_shift / $site))}]
  set west_limit $core_left
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set left ""
    set right ""
    set edges {}
    foreach inst $group {
      set box [$inst getBBox]
      set left [expr {$left eq "" ? [$box xMin] / double($dbu) : min($left, [$box xMin] / double($dbu))}]
      set right [expr {$right eq "" ? [$box xMax] / double($dbu) : max($right, [$box xMax] / double($dbu))}]
      lappend edges {*}[memory_pin_edges $inst]
    }
    if {$index + 1 < [llength $groups]} {
      set east_limit [expr {min($core_right, [tcl::mathfunc::min {*}[lmap inst [lindex $groups [expr {$index + 1}]] {
        expr {[[$inst getBBox] xMin] / double($dbu)}}]] - $min_gap)}]
    } else {
      set east_limit $core_right
    }
    set found ""
    for {set step 0} {$step <= $steps && $found eq ""} {incr step} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $step * $site}]
        if {$left + $shift < $west_limit - 1e-6 || $right + $shift > $east_limit + 1e-6} continue
        set clear 1
        foreach edge $edges {
          lassign $edge x inside
          if {[planned_strap_in_window $core_left [expr {$x + $shift}] $inside]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $shift
          break
        }
      }
    }
    set names [lmap inst $group {$inst getName}]
    if {$found eq ""} {
      utl::error FLW 11 "memories $names find no place within $max_shift um where no M5 strap crosses their pin edges"
    }
    if {$found != 0} {
      foreach inst $group {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round($found * $dbu)}] $y
        $inst setPlacementStatus $status
      }
    }
    puts [format "memories %s: moved %+.3f um, %d pin edges clear of the M5 straps" $names $found [llength $edges]]
    set west_limit [expr {$right + $found + $min_gap}]
  }
}

# Checks the M5 straps of VDD and VSS as drawn against every memory pin edge's window. Returns the
# number of straps in a window, printing each.
proc check_m5_strap_clearance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 12 "no supply net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDY] < 10 * $dbu} continue
        lappend straps [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 13 "no M5 straps found"
  }
  set misses 0
  set edges 0
  foreach inst [$block getInsts] {
    if {![is_memory $inst]} continue
    foreach edge [memory_pin_edges $inst] {
      incr edges
      lassign $edge x inside
      lassign [pin_edge_window $x $inside] low high
      foreach strap $straps {
        lassign $strap net strap_low strap_high
        if {$strap_high > $low && $strap_low < $high} {
          puts [format "M5 strap of %s at %.3f-%.3f um stands in the window %.3f-%.3f um of the pin edge of %s" \
            $net $strap_low $strap_high $low $high [$inst getName]]
          incr misses
        }
      }
    }
  }
  if {$edges == 0} {
    utl::error FLW 14 "no memory pin edges found"
  }
  puts "M5 strap clearance: $edges memory pin edges, [llength $straps] straps, $misses straps in a window"
  return $misses
}
