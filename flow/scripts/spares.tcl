# SPARE CELLS
# A group holds one gate of each kind below and one scan flop. The gates' inputs go to a tie cell of
# the group and their outputs stay open; gates, tie cell and tie net are dont_touch. The flop keeps D tied, joins the
# clock net of its area and is stitched into a chain with the others. It stays free of dont_touch,
# which would stop the tree builder.
# The four-input gates, the AOI and the OAI are the small variants, which the flow otherwise bars, so
# that the groups fit the top's share of area. A fix that needs drive takes a two-input gate or a buffer.
set spare_gate_kinds {NAND2x1 NAND4xp25 NOR2x1 NOR4xp25 AND2x2 AND4x1 INVx1 INVx2 BUFx2 BUFx3 AOI22xp5 OAI22xp5}
set spare_flop_kind SDFHx1
set spare_vt L

proc spare_master {kind} {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    utl::error FLW 90 "no spare cell master ${kind}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

proc spare_group_width {kinds} {
  set width [[spare_master TIELOx1] getWidth]
  foreach kind [concat $kinds $::spare_flop_kind] {
    incr width [[spare_master $kind] getWidth]
  }
  return $width
}

# The nearest scan flop's SE net, which is scan_en after its port buffer.
proc spare_scan_enable {block x y} {
  set best NULL
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best [[$inst findITerm SE] getNet]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 91 "no scan flop to take scan_en from"
  }
  return $best
}

# One group, its cells side by side on the row at y, centred on x.
proc spare_group {block index x y clock_net kinds} {
  set tie_master [spare_master TIELOx1]
  set x [expr {$x - [spare_group_width $kinds] / 2}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {$x - $x % $site}]

  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_tie_net]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr x [$tie_master getWidth]
  set cells [list $tie]

  set count 0
  foreach kind $kinds {
    set master [spare_master $kind]
    set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $kind]_$count]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    lappend cells $inst
    incr count
  }

  set master [spare_master $::spare_flop_kind]
  set flop [odb::dbInst_create $block $master spare_${index}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [spare_scan_enable $block $x $y]
  [$flop findITerm QN] connect [odb::dbNet_create $block spare_${index}_flop_qn]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend cells $flop
  return $cells
}

# Supplies are connected first, since global_connect skips a dont_touch cell. The flops stay free.
proc spare_protect {block} {
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Whether a group centred at x on the row at y lies on a row and clear of every macro by the margin.
proc spare_site_free {rows macros x y width margin} {
  set on_row 0
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {$y == $y0 && $x - $width / 2 >= $x0 && $x + $width / 2 <= $x1} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x + $width / 2 > $x0 - $margin && $x - $width / 2 < $x1 + $margin && $y + $margin > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

proc spare_boxes {block} {
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $rows $macros]
}

# The y of the row nearest to y.
proc spare_row_y {block y} {
  set best [[lindex [$block getRows] 0] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) < abs([$best yMin] - $y)} {
      set best $box
    }
  }
  return [$best yMin]
}

# Standard-cell area, without taps, fill and decap.
proc spare_cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

proc spare_group_area {kinds} {
  set height [[spare_master TIELOx1] getHeight]
  return [expr {[spare_group_width $kinds] * double($height)}]
}

# Candidate centres on a square grid of the given pitch over the core.
proc spare_grid {block pitch margin kinds} {
  lassign [spare_boxes $block] rows macros
  set core [$block getCoreArea]
  set width [spare_group_width $kinds]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set row_y [spare_row_y $block $y]
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[spare_site_free $rows $macros $x $row_y $width $margin]} {
        lappend points [list $x $row_y]
      }
    }
  }
  return $points
}

# Groups on the finest grid, from a pitch of 40 um down, that gives the wanted share of the standard
# cells' area.
proc spare_partition_groups {block clock_net percent margin} {
  set dbu [$block getDbUnitsPerMicron]
  set area [spare_cell_area $block]
  set wanted [expr {int(ceil($percent / 100.0 * $area / [spare_group_area $::spare_gate_kinds]))}]
  set pitch [expr {40 * $dbu}]
  set points [spare_grid $block $pitch $margin $::spare_gate_kinds]
  while {[llength $points] < $wanted && $pitch > 5 * $dbu} {
    set pitch [expr {$pitch - $dbu / 2}]
    set points [spare_grid $block $pitch $margin $::spare_gate_kinds]
  }
  set index 0
  set cells 0
  foreach point $points {
    incr cells [llength [spare_group $block $index {*}$point $clock_net $::spare_gate_kinds]]
    incr index
  }
  spare_protect $block
  puts [format "spare cells: %d groups, %d cells, %.1f um2 (%.2f%% of %.1f um2 of standard cells), %.1f um pitch" \
    $index $cells [expr {$index * [spare_group_area $::spare_gate_kinds] / $dbu / $dbu}] \
    [expr {100.0 * $index * [spare_group_area $::spare_gate_kinds] / $area}] [expr {$area / $dbu / $dbu}] [expr {$pitch / double($dbu)}]]
}
