source [file join [file dirname [info script]] database.tcl]

set limit_um 10.0
set misses 0
set judged 0

proc report {strip from to width to_judge} {
  global dbu limit misses judged
  if {!$to_judge} {
    set result "not judged, the ring node column"
  } elseif {$width <= $limit} {
    set result pass
    incr judged
  } else {
    set result MISS
    incr judged
    incr misses
  }
  puts [format "%-12s %-10s %-10s %9.3f  %s" $strip $from $to [expr {$width / double($dbu)}] $result]
}

proc give_up {message} {
  puts "CHECK channels FAIL: $message"
  exit 2
}

set paths [database_list]
if {[llength $paths] != 1} {
  give_up "give exactly one top database"
}
set path [lindex $paths 0]
if {[catch {open_database $path} block]} {
  give_up $block
}
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round($limit_um * $dbu)}]
set core [$block getCoreArea]

# PARTITIONS
set partitions {}
set rebuild_count 0
set pipe_count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bfc_rebuild {incr rebuild_count}
    bfc_pipe {incr pipe_count}
    default continue
  }
  if {![$inst isPlaced]} {
    give_up "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$rebuild_count != 1 || $pipe_count != 4} {
  give_up "[$block getName] has $rebuild_count bfc_rebuild and $pipe_count bfc_pipe instances, not 1 and 4"
}
set partitions [lsort -integer -index 1 $partitions]

puts [format "Top channels in %s (%s), at most %.2f um" [file tail $path] [$block getName] $limit_um]
puts [format "%-12s %-10s %-10s %9s  %s" strip from to width_um result]

# ROW OF PARTITIONS
# The floorplan stands every partition in one row, west to east. A partition out of that row fails
# the check, because the gaps to its neighbours would not be this floorplan's channels.
set first [lindex $partitions 0]
report "ring column" core [lindex $first 0] [expr {[lindex $first 1] - [$core xMin]}] 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lassign $west west_name west_left west_bottom west_right west_top
  lassign $east east_name east_left east_bottom east_right east_top
  if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
    give_up "$west_name and $east_name do not stand in one row"
  }
  report channel $west_name $east_name [expr {$east_left - $west_right}] 1
}
set last [lindex $partitions end]
report "east edge" [lindex $last 0] core [expr {[$core xMax] - [lindex $last 3]}] 1

# SOUTH STRIP AND NORTH BAND
set south_width -1
set north_width -1
foreach partition $partitions {
  lassign $partition name left bottom right top
  if {$bottom - [$core yMin] > $south_width} {
    set south_width [expr {$bottom - [$core yMin]}]
    set south_name $name
  }
  if {[$core yMax] - $top > $north_width} {
    set north_width [expr {[$core yMax] - $top}]
    set north_name $name
  }
}
report "south strip" core $south_name $south_width 1
report "north band" $north_name core $north_width 1

if {$misses} {
  puts "CHECK channels FAIL: $misses of $judged strips wider than $limit_um um"
  exit 1
}
puts "CHECK channels PASS"
