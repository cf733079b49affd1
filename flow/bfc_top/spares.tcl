source $::env(PROJECT_ROOT)/flow/scripts/spares.tcl

# Groups stand on a 40 um lattice along the south strip and up the ring column. The lattice groups
# nearest the places that ECO-1 patches carry extra gates, so that every kind that the patch uses is
# there at least twice over: two by each pipe's counters, two beside the core dispatch and one at the
# ring node. Strip flops take clk, column flops ring_clk. A group that falls in a region joins the
# region's group, so that the detailed placer keeps it there. The two-input NAND and NOR are the small
# variants here, to keep the groups within the top's share of area.
# Each group's variants are sized by what the patch takes near it (the plan's third attempt at the
# top's share, after r19 and r21). A group away from every place holds the smallest AOI and OAI
# (AOI21, OAI21) and its two inverters are INVxp67 and INVx1, all of one footprint. A group at a place
# keeps the AOI22 that each place's part of the patch takes, with the small OAI, which the patch does
# not take; only the four groups by the counters of pipes 0 and 1, where the counter reset head takes
# an INVx2, keep INVx2 as their second inverter.
set spare_top_plain_kinds {NAND2xp5 NAND4xp25 NOR2xp33 NOR4xp25 AND2x2 AND4x1 INVxp67 INVx1 BUFx2 BUFx3 AOI21xp5 OAI21xp5}
set spare_top_kinds {NAND2xp5 NAND4xp25 NOR2xp33 NOR4xp25 AND2x2 AND4x1 INVxp67 INVx1 BUFx2 BUFx3 AOI22xp5 OAI21xp5}
set spare_top_reset_kinds {NAND2xp5 NAND4xp25 NOR2xp33 NOR4xp25 AND2x2 AND4x1 INVx1 INVx2 BUFx2 BUFx3 AOI22xp5 OAI21xp5}

# Each place needs twice the patch's cells of each kind, counted within 20 um of the place's registers
# (eco/b1/bfc_top.tcl prints taken against available). A pipe's counters take eight NOR4, two AND4, an
# AOI22, an inverter, an AND2 and a buffer; pipe 0's also the reset head's AND2 and buffer and two
# repeaters of the clear pulse (BUFx3), and the place boxes of pipes 0 and 1 overlap, so both read two
# AND2 and two buffers taken. The first group by each pipe's counters adds seven NOR4, an AND4, an AND2
# and a buffer to its base, at pipe 0 also a BUFx3; the second adds the same at pipes 0 and 1 and only
# the NOR4 and the AND4 at pipes 2 and 3. The dispatch takes four AND2, four BUFx3, three inverters and
# two NOR2, and its two groups each add two AND2, an inverter and two BUFx3. The node takes four AND4
# and two NAND4, and its group adds six AND4, two NAND4, a NOR2, a NAND2 and an inverter. Release 1.1's
# first build (r19) carried more (2.03% of the top's cells against the plan's 2%), and was one BUFx3
# short of twice at pipe 0.
set spare_counter_extra {NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 AND4x1 AND2x2 BUFx2}
set spare_counter_lean_extra {NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 NOR4xp25 AND4x1}
set spare_dispatch_extra {AND2x2 AND2x2 INVx1 BUFx3 BUFx3}
set spare_node_extra {AND4x1 AND4x1 AND4x1 AND4x1 AND4x1 AND4x1 NAND4xp25 NAND4xp25 NOR2xp33 NAND2xp5 INVx1}

proc spare_region_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# Bounds of the registers whose names begin with the prefix: x low, x high, mean x, mean y.
proc spare_register_span {block prefix} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    utl::error FLW 92 "no registers named $prefix* for the spare groups"
  }
  set sum_x 0
  set sum_y 0
  foreach x $xs y $ys {
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $xs]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The count lattice positions nearest to the point among those not yet taken.
proc spare_nearest {positions taken point count} {
  set free [lmap position $positions {
    if {$position in $taken} continue
    list $position [expr {abs($position - $point)}]
  }]
  return [lmap entry [lrange [lsort -integer -index 1 $free] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

proc spare_top_groups {block column_east strip_top strip_row} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {40 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set strip_y [expr {[$core yMin] + $strip_row * $row_height}]
  set column_x [expr {([$core xMin] + $column_east) / 2}]

  # LATTICE
  set strip_x {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - $pitch / 2} {incr x $pitch} {
    lappend strip_x $x
  }
  set column_y {}
  for {set y [expr {$strip_y + $pitch}]} {$y < [$core yMax] - $pitch / 2} {incr y $pitch} {
    lappend column_y [spare_row_y $block $y]
  }

  # PATCH SITES
  set kinds [dict create]
  set places [dict create]
  set taken {}
  foreach index {0 1 2 3} {
    lassign [spare_register_span $block "g_counters\\\[$index\\\].u_counters."] low high
    set first 1
    foreach x [spare_nearest $strip_x $taken [expr {($low + $high) / 2}] 2] {
      if {$first || $index < 2} {
        set extra $::spare_counter_extra
      } else {
        set extra $::spare_counter_lean_extra
      }
      if {$first && $index == 0} {
        lappend extra BUFx3
      }
      set base [expr {$index < 2 ? $::spare_top_reset_kinds : $::spare_top_kinds}]
      dict set kinds $x [concat $base $extra]
      dict set places $x "counters $index"
      lappend taken $x
      set first 0
    }
  }
  lassign [spare_register_span $block u_core_dispatch.] low high mean_x
  foreach x [spare_nearest $strip_x $taken $mean_x 2] {
    dict set kinds $x [concat $::spare_top_kinds $::spare_dispatch_extra]
    dict set places $x dispatch
    lappend taken $x
  }
  lassign [spare_register_span $block u_ring_node.] low high mean_x mean_y
  set node_y [spare_nearest $column_y {} $mean_y 1]

  set groups {}
  foreach x $strip_x {
    set group_kinds [expr {[dict exists $kinds $x] ? [dict get $kinds $x] : $::spare_top_plain_kinds}]
    set place [expr {[dict exists $places $x] ? [dict get $places $x] : "strip"}]
    lappend groups [list $x $strip_y clk $group_kinds $place]
  }
  foreach y $column_y {
    if {$y == $node_y} {
      lappend groups [list $column_x $y ring_clk [concat $::spare_top_kinds $::spare_node_extra] "ring node"]
    } else {
      lappend groups [list $column_x $y ring_clk $::spare_top_plain_kinds "column"]
    }
  }

  set index 0
  set cells 0
  set spare_area 0
  foreach group $groups {
    lassign $group x y clock group_kinds place
    set members [spare_group $block $index $x $y [[$block findBTerm $clock] getNet] $group_kinds]
    incr cells [llength $members]
    set spare_area [expr {$spare_area + [spare_group_area $group_kinds]}]
    set region_group [spare_region_group $block $x $y]
    if {$region_group ne "NULL"} {
      foreach inst $members {
        $region_group addInst $inst
      }
    }
    puts [format "spare group %d (%s): (%.1f, %.1f) um, %d cells, %s%s" $index $place [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [llength $members] $clock [expr {$region_group eq "NULL" ? "" : ", in region [$region_group getName]"}]]
    incr index
  }
  spare_protect $block
  set area [expr {[spare_cell_area $block] - $spare_area}]
  puts [format "spare cells: %d groups, %d cells, %.1f um2 (%.2f%% of %.1f um2 of other standard cells)" $index $cells \
    [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $area}] [expr {$area / $dbu / $dbu}]]
}
