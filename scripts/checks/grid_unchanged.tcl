source [file join [file dirname [info script]] database.tcl]

set supply_nets {VDD VSS}
set shown_limit 10

proc give_up {message} {
  puts "CHECK grid_unchanged FAIL: $message"
  exit 2
}

# SHAPES OF ONE SUPPLY NET
# A via is named with its layers, so a block via regenerated under the same name with other layers
# still differs.
proc supply_shapes {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach swire [$net getSWires] {
    set wire_type [$swire getWireType]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set kind via
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer "[$via getName] [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        set kind wire
        set layer [[$box getTechLayer] getName]
      }
      lappend shapes [list $net_name $kind $wire_type $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$box getWireShapeType]]
    }
  }
  return $shapes
}

proc show {shape dbu} {
  lassign $shape net kind wire_type layer x0 y0 x1 y1 shape_type
  return [format "%-4s %-4s %-7s %-28s %10.3f %10.3f %10.3f %10.3f  %s" $net $kind $wire_type $layer \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] $shape_type]
}

# DATABASES
foreach revision {A0 B0} {
  if {![info exists ::env(GRID_${revision}_DATABASE)] || $::env(GRID_${revision}_DATABASE) eq ""} {
    give_up "GRID_${revision}_DATABASE names no database"
  }
  set path($revision) $::env(GRID_${revision}_DATABASE)
  if {[catch {open_database $path($revision)} block($revision)]} {
    give_up $block($revision)
  }
}
set dbu [$block(A0) getDbUnitsPerMicron]
if {[$block(B0) getDbUnitsPerMicron] != $dbu} {
  give_up "the databases have different units ($dbu and [$block(B0) getDbUnitsPerMicron] per um)"
}
if {[$block(A0) getName] ne [$block(B0) getName]} {
  give_up "A0 holds [$block(A0) getName] and B0 holds [$block(B0) getName]"
}

# COUNT
puts "Power grid of [$block(A0) getName]: special wires and vias of [join $supply_nets { and }], A0 against B0"
puts "A0 $path(A0)"
puts "B0 $path(B0)"
puts [format "%-4s %-4s %7s %8s %8s" net rev swires wires vias]
set empty {}
foreach revision {A0 B0} {
  set shapes($revision) {}
  foreach net_name $supply_nets {
    set net_shapes [supply_shapes $block($revision) $net_name]
    set net [$block($revision) findNet $net_name]
    set swires [expr {$net eq "NULL" ? 0 : [llength [$net getSWires]]}]
    set vias [llength [lsearch -all -index 1 $net_shapes via]]
    puts [format "%-4s %-4s %7d %8d %8d" $net_name $revision $swires [expr {[llength $net_shapes] - $vias}] $vias]
    if {![llength $net_shapes]} {
      lappend empty "$revision has no special wires on $net_name"
    }
    lappend shapes($revision) {*}$net_shapes
  }
}
if {[llength $empty]} {
  puts "CHECK grid_unchanged FAIL: [join $empty {, }]"
  exit 1
}

# COMPARE
# Each shape is counted, so that a duplicated box is a difference too.
set balance [dict create]
foreach shape $shapes(A0) {
  dict incr balance $shape 1
}
foreach shape $shapes(B0) {
  dict incr balance $shape -1
}
set only_a0 {}
set only_b0 {}
dict for {shape excess} $balance {
  for {set i 0} {$i < abs($excess)} {incr i} {
    if {$excess > 0} {
      lappend only_a0 $shape
    } else {
      lappend only_b0 $shape
    }
  }
}
foreach {revision differences} [list A0 $only_a0 B0 $only_b0] {
  if {![llength $differences]} continue
  puts "only in $revision: [llength $differences] shapes, the first [expr {min($shown_limit, [llength $differences])}] sorted"
  foreach shape [lrange [lsort $differences] 0 [expr {$shown_limit - 1}]] {
    puts "  [show $shape $dbu]"
  }
}

if {[llength $only_a0] || [llength $only_b0]} {
  puts "CHECK grid_unchanged FAIL: [llength $only_a0] shapes only in A0, [llength $only_b0] only in B0"
  exit 1
}
puts "CHECK grid_unchanged PASS: [llength $shapes(A0)] shapes the same"
