source $::env(BUILD_DIR)/synth/objects/vars.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set misses 0

proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

proc microns {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Target within one point on the routed design. A placed design still grows by the clock tree, hold
# buffers and routing repair, which is worth 0.3 to 2.5 points here, so it must lie 0 to 3 points
# below the target.
set used 0.0
# Fill and decap are left out, as in the sign-off command's figure.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target $::env(UTILIZATION_TARGET)
set routed [expr {[llength [lmap net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set net
}]] > 0}]
if {$routed} {
  set low [expr {$target - 1.0}]
  set high [expr {$target + 1.0}]
} else {
  set low [expr {$target - 3.0}]
  set high $target
}
puts [format "utilization %.2f%% (window %.1f to %.1f, %s)" $utilization $low $high [expr {$routed ? "routed" : "placed"}]]
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.2f%% is outside %.1f to %.1f" $utilization $low $high]
}

# MACRO KEEP-OUTS
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set zone [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                 [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[overlaps $zone [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]} {
      miss "[$inst getName] lies within the keep-out of [$macro getName]"
    }
  }
}
puts "checked keep-outs of [llength $macros] macros"

# MACRO ORIENTATION
# Only R0 and MY keep the M4 pins on rows' tracks. The pin edge must face a channel: a strip of
# at least the keep-out plus 4 um beside it lies in the core and clear of every other macro.
set reach [expr {$keepout + round(4 * $dbu)}]
foreach macro $macros {
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} {
    miss "[$macro getName] has orientation $orientation"
    continue
  }
  set box [$macro getBBox]
  if {$orientation eq "R0"} {
    set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    set side west
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    set side east
  }
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]} {
    miss "pins of [$macro getName] face the core edge"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[overlaps $strip [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]]} {
      miss "pins of [$macro getName] face [$other getName]"
    }
  }
  puts "[$macro getName] $orientation, pins face $side"
}

# PIN SIDES
set die [$block getDieArea]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set wanted ""
  foreach rule $::env(PIN_SIDES) {
    lassign [split $rule :] pattern side
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    miss "pin $name has no side in PIN_SIDES"
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set sides {}
  if {[$box yMax] == [$die yMax]} {lappend sides north}
  if {[$box yMin] == [$die yMin]} {lappend sides south}
  if {[$box xMax] == [$die xMax]} {lappend sides east}
  if {[$box xMin] == [$die xMin]} {lappend sides west}
  if {$wanted ni $sides} {
    miss "pin $name is on the [join $sides {, }] edge, not $wanted, at ([microns [$box xMin]], [microns [$box yMin]])"
  }
}
puts "checked sides of [llength [$block getBTerms]] pins"

# ROUTING LAYERS
# Signals stay at or below MAX_ROUTING_LAYER; the supply pins are on that layer.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$port getSigType] in {POWER GROUND}} {
        if {$level != $top_level} {
          miss "supply pin [$port getName] is on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        miss "pin [$port getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
if {$routed} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $paths begin $wire
    set high ""
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {[$layer getRoutingLevel] > $top_level} {
          set high [$layer getName]
        }
      }
    }
    if {$high ne ""} {
      miss "net [$net getName] is routed on $high"
    }
  }
}
puts "checked layers up to $::env(MAX_ROUTING_LAYER)"

# SCAN FLOPS AND CHAINS
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [$port getName]
      }
    }
  }
  return $found
}

set flops {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    miss "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  }
}
if {![dict size $flops]} {
  miss "the design has no scan flops"
}
set chained 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  set length 0
  set loads [scan_loads [$port getNet]]
  while {[llength $loads] == 1 && [$block findBTerm [lindex $loads 0]] eq "NULL"} {
    set flop [lindex $loads 0]
    if {[dict get $flops [$flop getName]]} {
      miss "scan chain from [$port getName] loops at [$flop getName]"
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] != 1} {
    miss "scan chain from [$port getName] forks or stops after $length flops"
  } else {
    puts "scan chain [$port getName] -> [lindex $loads 0]: $length flops"
  }
  incr chained $length
}
if {$chained != [dict size $flops]} {
  miss "[expr {[dict size $flops] - $chained}] of [dict size $flops] scan flops are on no chain"
}

if {$misses} {
  puts "check_floorplan: $misses misses in [file tail $::env(CHECK_DATABASE)]"
  exit 1
}
puts "check_floorplan: all targets met in [file tail $::env(CHECK_DATABASE)]"
