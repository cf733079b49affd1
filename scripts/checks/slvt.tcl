source [file join [file dirname [info script]] database.tcl]

set limit 28.0
set misses 0
set errors 0

puts [format "SLVT share of standard cells, at most %.1f%% by count (area shown for reference)" $limit]
puts [format "%-12s %-24s %6s %5s %6s %8s %8s %6s %5s %5s %5s %6s %5s  %s" \
  level database cells SLVT count% cell_um2 SLVT_um2 area% taps fill decap macros other result]

foreach path [database_list] {
  set shown [file join [file tail [file dirname $path]] [file tail $path]]
  if {[catch {open_database $path} block]} {
    puts [format "%-12s %-24s %s" ? $shown "FAIL $block"]
    incr errors
    continue
  }

  # COUNT
  foreach kind {cell tap fill decap macro other} {
    set count($kind) 0
  }
  set slvt_count 0
  set cell_area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [instance_kind $master]
    incr count($kind)
    if {$kind ne "cell"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
      set slvt_area [expr {$slvt_area + $area}]
    }
  }

  # JUDGE
  set excluded [format "%5d %5d %5d %6d %5d" $count(tap) $count(fill) $count(decap) $count(macro) $count(other)]
  if {$count(cell) == 0} {
    puts [format "%-12s %-24s %6d %5s %6s %8s %8s %6s %s  %s" \
      [$block getName] $shown 0 - - - - - $excluded "FAIL no standard cells"]
    incr errors
    continue
  }
  set count_share [expr {100.0 * $slvt_count / $count(cell)}]
  set area_share [expr {100.0 * $slvt_area / $cell_area}]
  if {$count_share <= $limit} {
    set result pass
  } else {
    set result MISS
    incr misses
  }
  puts [format "%-12s %-24s %6d %5d %6.2f %8.1f %8.1f %6.2f %s  %s" \
    [$block getName] $shown $count(cell) $slvt_count $count_share \
    [square_microns $block $cell_area] [square_microns $block $slvt_area] $area_share $excluded $result]
}

if {$errors} {
  puts "CHECK slvt FAIL: not judged in $errors of the databases"
  exit 2
}
if {$misses} {
  puts "CHECK slvt FAIL: over $limit% in $misses of the levels"
  exit 1
}
puts "CHECK slvt PASS"
