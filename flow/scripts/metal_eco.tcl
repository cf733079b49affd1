source [file join [file dirname [info script]] open.tcl]
foreach name {METAL_ECO_START METAL_ECO_PATCH} {
  if {![info exists ::env($name)]} {
    utl::error FLW 121 "$name is not set"
  }
}
if {![info exists ::env(METAL_ECO_OUTPUT)]} {
  set ::env(METAL_ECO_OUTPUT) 8_metal_eco
}
open_stage $::env(BUILD_DIR)/$::env(METAL_ECO_START).odb
set block [ord::get_db_block]
set logs $::env(BUILD_DIR)/logs
file mkdir $logs

# START STATE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Cells added, removed, or with another master, place or orientation than at the start. Fill counts too.
proc cell_changes {before block} {
  set after [cell_states $block]
  set differences {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend differences "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend differences "$name $state -> [dict get $after $name]"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend differences "$name added"
    }
  }
  puts "metal_eco: [dict size $before] cells at the start, [dict size $after] now, [llength $differences] differ"
  foreach line [lrange $differences 0 19] {
    puts "metal_eco: $line"
  }
  return $differences
}

set cells_before [cell_states $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Each net's routing in a DEF, as a sorted list of its segments.
proc def_routes {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set start [string first "\nNETS " $text]
  set end [string first "END NETS" $text $start]
  set routes [dict create]
  foreach entry [split [string range $text $start $end] ";"] {
    set entry [string trim $entry]
    if {![string match "- *" $entry]} continue
    set name [lindex [split $entry] 1]
    set at [string first "+ ROUTED" $entry]
    if {$at < 0} continue
    set segments [lmap segment [split [regsub -all {\+ ROUTED|NEW} [string range $entry $at end] "\n"] "\n"] {
      set segment [string trim [regsub -all {\s+} $segment " "]]
      if {$segment eq ""} continue
      set segment
    }]
    dict set routes $name [lsort $segments]
  }
  return $routes
}

write_def $logs/metal_eco_start.def
set routes_before [def_routes $logs/metal_eco_start.def]

# PATCH COMMANDS
set spares_used [dict create]

# A spare is free while its data inputs are open or tied. A spare flop keeps its clock and scan pins,
# and its output stays in the chain.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The clock that reaches a flop's CLK pin.
proc flop_clock {name} {
  return [lsort [lmap clock [get_property [get_pins $name/CLK] clocks] {get_full_name $clock}]]
}

proc eco_spare {kind near} {
  global spares_used
  set block [ord::get_db_block]
  set anchor [$block findInst $near]
  if {$anchor eq "NULL"} {
    utl::error FLW 122 "eco_spare: no instance $near"
  }
  # A spare flop must be on the clock of the register it serves: the ring column's spare flops take
  # ring_clk.
  set clock {}
  if {[string match SDFH* $kind]} {
    if {[$anchor findITerm CLK] eq "NULL"} {
      utl::error FLW 133 "eco_spare: a spare flop must be placed by a register, and $near has no clock pin"
    }
    set clock [flop_clock $near]
  }
  set box [$anchor getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [spare_nearest $kind $x $y $clock $near]
}

# A gate for a repeater, nearest to a point given in microns.
proc eco_spare_at {kind x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match SDFH* $kind]} {
    utl::error FLW 134 "eco_spare_at: a spare flop must be placed by a register"
  }
  return [spare_nearest $kind [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] {} [format "(%.1f, %.1f) um" $x $y]]
}

proc spare_nearest {kind x y clock label} {
  global spares_used
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match $kind [[$inst getMaster] getName]]} continue
    if {[dict exists $spares_used $name] || ![spare_free $inst]} continue
    if {[llength $clock] && [flop_clock $name] ne $clock} continue
    set spare_box [$inst getBBox]
    set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) +
      abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 123 "eco_spare: no unused spare of $kind left"
  }
  dict set spares_used $best 1
  # Spare gates are dont_touch, which odb enforces on every connection change.
  [$block findInst $best] setDoNotTouch false
  puts [format "metal_eco: %s (%s) taken, %.2f um from %s" $best $kind \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $label]
  return $best
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 124 "eco_net: net $name exists"
  }
  odb::dbNet_create $block $name
  return $name
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 125 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 126 "no pin $pin on $inst_name"
  }
  return $iterm
}

proc eco_pin_net {inst pin} {
  set net [[eco_iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 127 "eco_pin_net: $inst/$pin has no net"
  }
  return [$net getName]
}

proc eco_connect {inst pin net_name} {
  set iterm [eco_iterm $inst $pin]
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 128 "eco_connect: no net $net_name"
  }
  # A tie net of the spares is dont_touch. It is released for the change and held again after it.
  set old [$iterm getNet]
  set held {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch false
      lappend held $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach other $held {
    $other setDoNotTouch true
  }
}

# PATCH
# Same layer adjustments as the route stage, so that the changed nets get guides of the same kind.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
global_route -start_incremental
source $::env(METAL_ECO_PATCH)

# BASE LAYERS AFTER THE PATCH
if {[llength [cell_changes $cells_before $block]]} {
  utl::error FLW 120 "metal_eco: the patch changed cells, which a metal-only change must not do"
}

# CHANGED NETS
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
dict for {name pins} $pins_before {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 129 "the patch removed net $name"
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "metal_eco: [dict size $spares_used] spares taken, [dict size $changed] nets changed, wires of $destroyed removed"
puts "metal_eco: changed nets [lsort [dict keys $changed]]"
global_route -end_incremental -congestion_report_file $logs/congestion_metal_eco.rpt

# CLOCK TREE RULES
# The tree's nets carry a double-spacing rule (CTS_NDR_*), and the route that drew them marked their pin
# vias as tapered to the default rule. The detailed router reads those wires back without the taper and
# checks the pin vias at double spacing: the pipe showed 372 M1 and M2 spacing markers with nothing
# changed, and the ECO routes of r13 and r14 did not close on them. Untouched nets therefore lose the
# rule for the detailed route. The router also writes their wires back without the taper, so each keeps
# a copy of its wire, which goes back if the route left its shapes as they were.
set held {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend held $net $rule $copy
  $net setNonDefaultRule NULL
}
puts "metal_eco: [expr {[llength $held] / 3}] untouched nets routed without their clock tree rule"

# DETAILED ROUTE
set_thread_count $::env(NUM_CORES)
set drc_report $logs/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# TREE WIRES BACK
proc untapered {segments} {
  return [lsort [lmap segment $segments {string map {" TAPER" ""} $segment}]]
}
write_def $logs/metal_eco_routed.def
set routes_routed [def_routes $logs/metal_eco_routed.def]
set restored 0
foreach {net rule copy} $held {
  set name [$net getName]
  if {[dict exists $routes_routed $name] &&
      [untapered [dict get $routes_routed $name]] eq [untapered [dict get $routes_before $name]]} {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    incr restored
  } else {
    puts "metal_eco: $name was routed again and keeps its new wire"
    odb::dbWire_destroy $copy
  }
  $net setNonDefaultRule $rule
}
puts "metal_eco: $restored tree nets have their own wires back"

# BASE LAYERS AFTER THE ROUTE
set differences [cell_changes $cells_before $block]

set markers 0
if {[file readable $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "metal_eco: the detailed route ended with $markers markers"

if {[llength $differences] || $markers} {
  write_db $logs/metal_eco_failed.odb
  utl::error FLW 130 "metal_eco: [llength $differences] cells changed and $markers markers, result in $logs/metal_eco_failed.odb"
}

# RESULT
set output $::env(BUILD_DIR)/$::env(METAL_ECO_OUTPUT)
write_db $output.odb
write_def $output.def
write_verilog $output.v

# UNTOUCHED WIRES
set routes_after [def_routes $output.def]
set kept 0
set rerouted {}
set lost {}
dict for {name segments} $routes_before {
  if {[dict exists $changed $name]} continue
  if {![dict exists $routes_after $name]} {
    lappend lost $name
  } elseif {[dict get $routes_after $name] eq $segments} {
    incr kept
  } else {
    lappend rerouted $name
  }
}
puts "metal_eco: of [expr {$kept + [llength $rerouted] + [llength $lost]}] untouched routed nets, $kept kept their wires exactly, [llength $rerouted] were routed again beside the change and [llength $lost] lost their wires"
if {[llength $rerouted]} {
  puts "metal_eco: routed again [lrange [lsort $rerouted] 0 49]"
}
if {[llength $lost]} {
  utl::error FLW 131 "metal_eco: [llength $lost] untouched nets lost their wires ([lrange $lost 0 9])"
}
