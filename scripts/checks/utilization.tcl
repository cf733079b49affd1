source [file join [file dirname [info script]] database.tcl]

# Targets of the specification, on the routed A0 design.
array set target {bfc_pipe 52.0 bfc_rebuild 54.0}
set window 1.0
set misses 0
set errors 0

puts [format "Utilization: standard cells, taps and macros over the core, within %.1f point of the target" $window]
puts [format "%-12s %-24s %6s %9s %8s %7s %9s %10s %7s %7s  %s" \
  level database routed core_um2 cell_um2 tap_um2 macro_um2 fill+decap util% target result]

foreach path [database_list] {
  set shown [file join [file tail [file dirname $path]] [file tail $path]]
  if {[catch {open_database $path} block]} {
    puts [format "%-12s %-24s %s" ? $shown "FAIL $block"]
    incr errors
    continue
  }
  set level [$block getName]
  if {![info exists target($level)]} {
    puts [format "%-12s %-24s %s" $level $shown "FAIL no utilization target for this level"]
    incr errors
    continue
  }

  # AREAS
  foreach kind {cell tap fill decap macro other} {
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set kind [instance_kind [$inst getMaster]]
    set area($kind) [expr {$area($kind) + [box_area [$inst getBBox]]}]
  }
  set core [box_area [$block getCoreArea]]
  if {$core <= 0} {
    puts [format "%-12s %-24s %s" $level $shown "FAIL the core area is empty"]
    incr errors
    continue
  }

  # JUDGE
  set utilization [expr {100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core}]
  if {abs($utilization - $target($level)) <= $window} {
    set result pass
  } else {
    set result MISS
    incr misses
  }
  puts [format "%-12s %-24s %6s %9.1f %8.1f %7.1f %9.1f %10.1f %7.2f %7.1f  %s" \
    $level $shown [expr {[is_routed $block] ? "yes" : "no"}] [square_microns $block $core] \
    [square_microns $block $area(cell)] [square_microns $block $area(tap)] [square_microns $block $area(macro)] \
    [square_microns $block [expr {$area(fill) + $area(decap)}]] $utilization $target($level) $result]
}

if {$errors} {
  puts "CHECK utilization FAIL: not judged in $errors of the databases"
  exit 2
}
if {$misses} {
  puts "CHECK utilization FAIL: outside the window in $misses of the levels"
  exit 1
}
puts "CHECK utilization PASS"
