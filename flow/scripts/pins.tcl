proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spreads the pins evenly from one point to another along an edge, in list order, on the edge's
# own routing tracks: M5 on the north and south edges, M4 on the east and west edges.
proc place_edge_pins {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set offset [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
    set size {0.024 0.192}
  } else {
    set offset [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
    set pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($dbu)}]
    set size {0.192 0.024}
  }
  suppress_message PPL 70
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      east  {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
      west  {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
