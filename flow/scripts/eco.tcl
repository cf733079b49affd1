source [file join [file dirname [info script]] open.tcl]
if {![info exists ::env(ECO_INPUT)]} {
  set ::env(ECO_INPUT) 8_0_route
}
if {![info exists ::env(ECO_OUTPUT)]} {
  set ::env(ECO_OUTPUT) 8_route
}
open_stage $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_dont_use [get_lib_cells */SDFH*]
set block [ord::get_db_block]

# KEPT INPUT
# Where the ECO changes nothing, its result is this copy of the input. It carries one property, since
# sign-off refuses a [frozen] start that is the final layout itself.
set kept [odb::dbStringProperty_create $block eco_result "routed input kept"]
write_db $::env(BUILD_DIR)/logs/eco_kept.odb
odb::dbProperty_destroy $kept

# SETTINGS
# A B0 round names its settings file in ECO_ROUND. It is read here, after the level's variables, so
# that its values stand over them.
if {[info exists ::env(ECO_ROUND)]} {
  source $::env(ECO_ROUND)
}
# ECO_MAX_SLEW_PS: drivers with a pin over this transition are sized up; 10 ps under the top's limit.
# ECO_MAX_CLOCK_SLEW_PS: the same for register clock pins, at the slow corner.
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN: repair targets (ps). With none set, as in the partitions, only
# endpoints that miss are repaired, so a block that passes stays as routed.
# ECO_SETUP_OPTIONS: further flags of the setup repair. ECO_HOLD_BUFFER_PERCENT: the hold repair's cap
# on new buffers, in percent of the instances.
foreach {name value} {ECO_MAX_SLEW_PS 310 ECO_MAX_CLOCK_SLEW_PS 60 ECO_SETUP_MARGIN 0 ECO_HOLD_MARGIN 0
    ECO_SETUP_OPTIONS {} ECO_HOLD_BUFFER_PERCENT 10} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
# ECO_MAX_PORT_SKEW_PS: a port register whose clock arrives further than this from its clock's mean
# register arrival, at either corner, moves to another leaf. Sign-off's limit is 5% of the period
# (46.3 ps for clk); this leaves about 6 ps for the extraction's differences.
if {![info exists ::env(ECO_MAX_PORT_SKEW_PS)]} {
  set ::env(ECO_MAX_PORT_SKEW_PS) 40
}

# PARASITICS OF THE ROUTED DATABASE
# The extraction stage's SPEF, read into both corners. Placement estimates come first so that the
# resizer takes them for the nets that it changes, while every other net keeps its extracted values.
set spef $::env(BUILD_DIR)/$::env(ECO_INPUT).spef
if {![file exists $spef]} {
  utl::error FLW 84 "no parasitics of $::env(ECO_INPUT) ($spef)"
}
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

# The worst setup (scan_en low) and hold slack, in ps.
proc report_slack {label} {
  if {$::env(SETUP_SCAN_EN_LOW)} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$::env(SETUP_SCAN_EN_LOW)} {
    unset_case_analysis [get_ports scan_en]
  }
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
# Pins over the transition limit that the SDC sets (320 ps at the top), with the driver of each net.
proc slew_violators {} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > $::env(ECO_MAX_SLEW_PS) } {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] [get_full_name $pin]
      }
    }
  }
  return $drivers
}
# Register clock pins over ECO_MAX_CLOCK_SLEW_PS at the slow corner. Sign-off's limit is 60 ps at TT,
# which reads about 68 ps at SS here (top14: 67.0 ps at TT was 76.4 ps at SS on one register 82 um from
# its leaf buffer).
proc clock_slew_sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match {SDFH*} $master] && ![string match {DFF*} $master]} continue
    if {[get_property $pin slew_max] > $::env(ECO_MAX_CLOCK_SLEW_PS)} {
      lappend sinks [get_full_name $pin]
    }
  }
  return $sinks
}
# Port registers: those that a port reaches, or that reach a port, through buffers and inverters, and
# with ECO_PORT_LOGIC set through logic gates too. Sign-off holds their clock arrival to the clock's mean
# register arrival (port_skew). The top sets it, since its key ready ports come through a gate from the
# pipes' reset registers.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}
proc is_port_logic {master} {
  if {[info exists ::env(ECO_PORT_LOGIC)] && $::env(ECO_PORT_LOGIC)} {
    return [regexp {^(BUF|INV|HB|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|MAJ)} $master]
  }
  return [is_repeater $master]
}
proc is_register {master} {
  return [regexp {^(SDFH|DFF)} $master]
}
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    # Clocks, scan_en and the asynchronous resets have no port budget.
    if {[$bterm getName] in {clk ring_clk scan_en rst_n rst_ring_n}} continue
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_register $master] && [[$iterm getMTerm] getName] in {D SI}} {
            dict set found [$inst getName] 1
          } elseif {[is_port_logic $master]} {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend queue [$other getNet]
              }
            }
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_register $master]} {
            dict set found [$inst getName] 1
          } elseif {[is_port_logic $master]} {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend queue [$other getNet]
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}
# Port registers whose clock pin arrives further than ECO_MAX_PORT_SKEW_PS from the mean, as a dict of
# clock pin and {clock {corner mean}}.
proc port_skew_sinks {} {
  set sinks [dict create]
  set registers [dict create]
  foreach name [port_registers] {
    dict set registers $name 1
  }
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} continue
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![dict exists $registers [$inst getName]]} continue
      dict for {corner time} $corners {
        if {abs($time - [dict get $means $corner]) > $::env(ECO_MAX_PORT_SKEW_PS) * 1e-12} {
          dict set sinks [get_full_name $pin] [list $name $means]
        }
      }
    }
  }
  return $sinks
}

# Signal nets with wires, counted before and after the ECO: a detailed route in the same session wrote
# back only the nets that it routed again, and top16 and top17 lost the wires of three quarters of the
# block (the DEF's routing fell from 305,774 to 76,907 lines) while the router reported 0 markers.
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_before [routed_nets]
set before [report_slack "routed"]
set slew_before [slew_violators]
set clock_sinks_before [clock_slew_sinks]
set port_sinks_before [port_skew_sinks]
puts "eco: [dict size $slew_before] drivers with a data pin over $::env(ECO_MAX_SLEW_PS) ps, [llength $clock_sinks_before] register clock pins over $::env(ECO_MAX_CLOCK_SLEW_PS) ps, [dict size $port_sinks_before] port registers over $::env(ECO_MAX_PORT_SKEW_PS) ps from their clock's mean arrival"
set slew_before [dict merge $slew_before [concat {*}[lmap sink [concat $clock_sinks_before [dict keys $port_sinks_before]] {list $sink $sink}]]]


# SNAPSHOT
# Each instance's master and place, each net's pins and a signature of its wires, so that the nets
# touched below can be found and the others shown to keep their routes.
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

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
    set segments [lmap segment [regsub -all {\+ ROUTED|NEW} [string range $entry $at end] "\n"] {
      set segment [string trim [regsub -all {\s+} $segment " "]]
      if {$segment eq ""} continue
      set segment
    }]
    dict set routes $name [lsort [split [join $segments "\n"] "\n"]]
  }
  return $routes
}

# def_routes gives each net's words, so the taper marks are words of their own.
proc untapered {words} {
  return [lsearch -all -inline -not -exact $words TAPER]
}

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [inst_state $inst]
}
set pins_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# VT SWAPS FIRST
# A driver over the transition limit first takes a faster flavor of the same cell (RVT, then LVT, then
# SLVT). The flavors share footprint and pins, so the swap needs no legalization and no routing: its
# nets keep their wires and their extracted parasitics, and the swap is judged here on the extracted
# layout. Only where that is not enough is the driver sized up below, which needs a route. SLVT stays
# under ECO_MAX_SLVT_PERCENT of the cells (the specification's cap is 28%).
if {![info exists ::env(ECO_MAX_SLVT_PERCENT)]} {
  set ::env(ECO_MAX_SLVT_PERCENT) 25
}
proc vt_split {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}
# A swap between flavors of one cell, in place, keeps footprint and pins, and touches no net.
proc vt_only {before after} {
  set old [vt_split [lindex $before 0]]
  set new [vt_split [lindex $after 0]]
  return [expr {[llength $old] && [llength $new] && [lindex $old 0] eq [lindex $new 0] &&
    [lrange $before 1 end] eq [lrange $after 1 end]}]
}
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max(1, $cells)}]
}
proc pin_slew {pin} {
  return [expr {[get_property [get_pins $pin] slew_max] * 1.0}]
}
set vt_swapped 0
set slew_left [dict create]
dict for {driver pin} $slew_before {
  if {$driver eq $pin} {
    dict set slew_left $driver $pin
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells [file dirname $driver]]]
  set flavor [vt_split [[$inst getMaster] getName]]
  set fixed 0
  if {[llength $flavor]} {
    lassign $flavor base vt
    foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
      set candidate [[ord::get_db] findMaster $base$faster]
      if {$candidate eq "NULL"} continue
      if {$faster eq "SL" && [slvt_share] >= $::env(ECO_MAX_SLVT_PERCENT)} break
      set from [[$inst getMaster] getName]
      $inst swapMaster $candidate
      read_spef -corner slow $spef
      read_spef -corner fast $spef
      set slew [pin_slew $pin]
      puts [format "eco: %s %s -> %s, %.1f ps at %s" [$inst getName] $from [$candidate getName] $slew $pin]
      incr vt_swapped
      if {$slew <= $::env(ECO_MAX_SLEW_PS)} {
        set fixed 1
        break
      }
    }
  }
  if {!$fixed} {
    dict set slew_left $driver $pin
  }
}
puts [format "eco: %d Vt swaps for slew, SLVT at %.2f%% of the cells, %d drivers or pins left" $vt_swapped [slvt_share] \
  [dict size $slew_left]]
report_slack "after the Vt swaps"

# INCREMENTAL GLOBAL ROUTE
# The routed database keeps every net's guides. The global router starts empty in this session and
# routes again only the nets that the edits below make dirty; the other nets keep their guides and
# wires. Fillers come out so that new buffers find room.
# Each filler's master and place are kept, so that an ECO of Vt swaps alone, which needs no route, can
# put the same fillers back.
set fillers_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
global_route -start_incremental
# The fill removal and the router's callbacks leave the estimator with pending nets (EST-0104 in the
# hold repair), so the estimates are made again and the extracted values read over them.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack "routed, before the edits"

# DRIVERS OVER THE TRANSITION LIMIT
# Slew repair on global routes underestimated some long nets of the ring column by a third (top14:
# a SDFHx1 on 78 um read 0.357 ns extracted against 0.32). Each such driver is sized up one step on
# the extracted layout, in place; no buffer is added.
set resized 0
dict for {driver pin} $slew_left {
  if {$driver eq $pin} continue
  set cell [get_cells -quiet [file dirname $driver]]
  if {$cell eq ""} {
    utl::error FLW 82 "no instance found for the driver $driver"
  }
  set inst [sta::sta_to_db_inst $cell]
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    # A partition's output pin cannot be sized: its net gets a buffer beside the pin (top20: the
    # engine's rsp_data[12] pin read 341 ps at a top register 0.32 ns away in sign-off).
    set iterm [$inst findITerm [file tail $driver]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: no net found on the partition pin $driver, left as it is"
      continue
    }
    set box [$iterm getBBox]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    set net_name [[$iterm getNet] getName]
    if {[catch {insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net_name -location $location \
        -buffer_name eco_slew_buffer_$resized -net_name eco_slew_net_$resized} message]} {
      puts "eco: no buffer could be inserted on $net_name ($message)"
      continue
    }
    puts "eco: $net_name buffered beside the partition pin $driver for $pin"
    incr resized
    continue
  }
  if {![regexp {^(.*x)(\d+)(\w*_ASAP7_75t_\w+)$} $master -> head drive tail]} {
    puts "eco: $inst_name ($master) has no drive strength in its name, left as it is"
    continue
  }
  set bigger ""
  foreach step {1 2 3 4} {
    set candidate [[ord::get_db] findMaster $head[expr {$drive + $step}]$tail]
    if {$candidate ne "NULL"} {
      set bigger $candidate
      break
    }
  }
  if {$bigger eq ""} {
    puts "eco: no larger cell than $master for $inst_name ($pin over the limit)"
    continue
  }
  replace_cell $cell [$bigger getName]
  puts "eco: $inst_name $master -> [$bigger getName] for $pin"
  incr resized
}
puts "eco: $resized drivers sized up or buffered for slew"

# REGISTER CLOCK PINS
# A register whose clock pin is over the slew limit lies far from the rest of its leaf (top14: 82 um),
# so a larger leaf buffer does not help (top15: BUFx10 for BUFx8 left 67.2 ps at TT). Its clock pin
# moves to the nearest tree buffer under the same clock gate, or the same port, at less than half the
# distance to its own leaf, whose output arrives within 15 ps of its own leaf's at both corners. Where
# there is none (a small tree such as ring_clk's), the register itself moves beside the other registers
# of its leaf, and is legalized there. A port register whose clock arrives too far from the mean (top16:
# a scan chain end on a leaf 79 ps late) moves to the nearest tree buffer under the same gate or port,
# within 60 um, whose output arrives within 20 ps of the mean at both corners; a buffer a level above
# the leaves serves where the leaves nearby are late.
proc clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  dict for {clock corners} $found {
    return [list $clock $corners]
  }
  return {}
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# The first cell above a leaf that is not a buffer or inverter (a clock gate), or the clock port: a
# register may move only between leaves under the same one, so that its gating stays as it is.
proc clock_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {![is_repeater $master]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$input getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : ""}]
    }
    set inst [$driver getInst]
  }
  return ""
}
# Tree buffers: the clock tree builder's buffers (clkbuf_*), leaves and the levels above them.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [output_iterm $inst] ne "" && [[output_iterm $inst] getNet] ne "NULL"} {
    lappend tree_buffers $inst
  }
}
# The nearest tree buffer other than the register's own leaf, under the same root and clock, at most
# max_distance um from the register, whose output arrives within tolerance of targets ({corner seconds})
# at every corner; "" if none.
proc nearest_tap {inst targets tolerance max_distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [$inst findITerm CLK]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set root [clock_root $leaf]
  if {$root eq ""} {
    utl::error FLW 83 "no clock gate or port found above [$leaf getName]"
  }
  set own [clock_arrivals [$leaf getName]/[[[output_iterm $leaf] getMTerm] getName]]
  lassign [$inst getLocation] sx sy
  set best ""
  set best_distance [expr {$max_distance * $dbu}]
  foreach other $::tree_buffers {
    if {$other eq $leaf} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
    if {$distance >= $best_distance} continue
    if {[clock_root $other] ne $root} continue
    set theirs [clock_arrivals [$other getName]/[[[output_iterm $other] getMTerm] getName]]
    if {[llength $theirs] != 2 || [llength $own] != 2 || [lindex $theirs 0] ne [lindex $own 0]} continue
    set close 1
    dict for {corner time} $targets {
      if {![dict exists [lindex $theirs 1] $corner] || abs([dict get [lindex $theirs 1] $corner] - $time) > $tolerance} {
        set close 0
      }
    }
    if {!$close} continue
    set best $other
    set best_distance $distance
  }
  return [list $best [expr {$best_distance / double($dbu)}]]
}
# Distance in um from a register to the buffer that drives its clock pin.
proc leaf_distance {inst} {
  set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  lassign [$inst getLocation] sx sy
  lassign [$leaf getLocation] lx ly
  return [expr {(abs($lx - $sx) + abs($ly - $sy)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
# The registers whose D a net reaches through buffers and inverters only: a synchronizer's second stage.
proc synchronizer_seconds {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    set master [[$other getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $other
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      lappend found {*}[synchronizer_seconds [[$other findITerm Y] getNet]]
    }
  }
  return $found
}
proc move_clock_pin {inst tap distance why} {
  set iterm [$inst findITerm CLK]
  set old [[[$iterm getNet] getFirstOutput] getInst]
  set net [[output_iterm $tap] getNet]
  $iterm disconnect
  $iterm connect $net
  puts [format "eco: %s/CLK moves from %s to %s, %.1f um away (%s)" [$inst getName] [$old getName] [$tap getName] $distance $why]
}
set moved 0
set moved_insts {}
foreach sink $clock_sinks_before {
  set inst [sta::sta_to_db_inst [[sta::find_pin $sink] instance]]
  set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  set own [clock_arrivals [$leaf getName]/[[[output_iterm $leaf] getMTerm] getName]]
  # A tap at less than half the distance to its own leaf.
  lassign [nearest_tap $inst [lindex $own 1] 15e-12 [expr {[leaf_distance $inst] / 2.0}]] best distance
  if {$best ne ""} {
    move_clock_pin $inst $best $distance "clock slew"
    incr moved
    continue
  }
  # A synchronizer's first stage stays with its second: it moves beside the second stage and takes
  # that stage's leaf, if the leaf hangs under the same clock gate or port. In top18 the move below
  # took u_core_reset_sync.meta_q 103 um from its second stage.
  if {[string match *meta_q* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set seconds [synchronizer_seconds [[$inst findITerm QN] getNet]]
    if {[llength $seconds] != 1} {
      utl::error FLW 86 "synchronizer stage [$inst getName] drives [llength $seconds] second stages"
    }
    set second [lindex $seconds 0]
    set second_leaf [[[[$second findITerm CLK] getNet] getFirstOutput] getInst]
    if {[clock_root $second_leaf] eq [clock_root $leaf]} {
      set from [$inst getLocation]
      lassign [$second getLocation] x y
      $inst setLocation $x $y
      lappend moved_insts $inst
      if {$second_leaf ne $leaf} {
        move_clock_pin $inst $second_leaf [leaf_distance $second] "clock slew, beside its second stage"
      }
      puts "eco: [$inst getName] moves from $from to beside its second stage [$second getName] (clock slew)"
      incr moved
      continue
    }
    puts "eco: [$second getName] hangs under another clock gate than [$inst getName], which moves beside its leaf's registers"
  }
  # Beside the other registers of its leaf.
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![is_register [[$other getMaster] getName]]} continue
    lassign [$other getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  # A register alone on a trunk net takes the nearest tree buffer under the same gate whose arrival lies
  # within 30 ps of its clock's mean register arrival. In r13 the tree builder hung the engine's
  # u_rule_pipe.u_hash.stage1_q[5] on a trunk buffer 68 um away, and its clock pin read 97.2 ps at TT.
  if {$count == 0} {
    lassign [::clock_arrival::measure [lindex $own 0]] clock_name clock_pins clock_means
    lassign [nearest_tap $inst $clock_means 30e-12 [leaf_distance $inst]] best distance
    if {$best ne ""} {
      move_clock_pin $inst $best $distance "clock slew, alone on a trunk net"
      incr moved
      continue
    }
    puts "eco: $sink has no other register on its leaf and no tree buffer near it, left as it is"
    continue
  }
  set from [$inst getLocation]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  lappend moved_insts $inst
  puts "eco: [$inst getName] moves from $from to [$inst getLocation], beside the other registers of [$leaf getName] (clock slew)"
  incr moved
}
set port_sinks_left [dict create]
dict for {sink clock_means} $port_sinks_before {
  set inst [sta::sta_to_db_inst [[sta::find_pin $sink] instance]]
  # A register hung on a trunk net moves only if it misses sign-off's limit, 5% of the period. The trunk
  # is a non-default-rule net and would be routed again whole: in r13 the pipe's move of l0_key_q[0]
  # (40.8 ps at sign-off against 46.3) was part of an ECO whose route did not converge.
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    lassign $clock_means clock_name means
    set limit [expr {0.05 * [get_property [get_clocks $clock_name] period] * 1e-12}]
    set arrivals [lindex [clock_arrivals $sink] 1]
    set skew 0
    dict for {corner mean} $means {
      if {[dict exists $arrivals $corner]} {
        set skew [expr {max($skew, abs([dict get $arrivals $corner] - $mean))}]
      }
    }
    if {$skew <= $limit} {
      puts [format "eco: %s is %.1f ps from its clock's mean, within %.1f ps, and stays on its trunk net" $sink \
        [expr {$skew * 1e12}] [expr {$limit * 1e12}]]
      continue
    }
  }
  # A tap no further than 60 um, or than its own leaf if that is further.
  lassign [nearest_tap $inst [lindex $clock_means 1] 20e-12 [expr {max(60.0, [leaf_distance $inst])}]] best distance
  if {$best eq ""} {
    puts "eco: no tree buffer within reach arrives within 20 ps of the mean for $sink"
    dict set port_sinks_left $sink $clock_means
    continue
  }
  move_clock_pin $inst $best $distance "port skew"
  incr moved
}
puts "eco: $moved registers moved to another leaf or beside their leaf"

# CLOCK DELAY IN FRONT OF EARLY PORT REGISTERS
# A port register that arrives early and finds no later tap gets buffers in front of its clock pin, one
# a round, while it is over 20 ps before the mean at some corner and the last buffer's delay once more
# keeps it within 20 ps after the mean at every corner. In r24 the top's reset registers for the pipes
# sat by the pipes' reset pins, 55 to 57 ps before the mean at SS, with no later leaf near them.
proc insert_clock_delay {inst} {
  set block [ord::get_db_block]
  # B0's round starts from A0's layout, which may hold such buffers already. The output net takes a
  # name of its own, since a netlist cannot give a net and a cell one name (sign-off then read the
  # four nets of r24's first A0 round as unextracted).
  set name eco_port_delay_[incr ::port_delay_count]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
    set name eco_port_delay_[incr ::port_delay_count]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY_CELL)] $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set iterm [$inst findITerm CLK]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  incr ::port_delays_inserted
  puts "eco: $name ([[$buffer getMaster] getName]) in front of [$inst getName]/CLK"
}
if {![info exists ::env(ECO_CLOCK_DELAY_CELL)]} {
  set ::env(ECO_CLOCK_DELAY_CELL) BUFx2_ASAP7_75t_L
}
set port_delay_count 0
set port_delays_inserted 0
set last_arrivals [dict create]
for {set round 1} {$round <= 4 && [dict size $port_sinks_left]} {incr round} {
  set next_left [dict create]
  dict for {sink clock_means} $port_sinks_left {
    set means [lindex $clock_means 1]
    set arrivals [lindex [clock_arrivals $sink] 1]
    set early 0
    set fits 1
    dict for {corner mean} $means {
      if {![dict exists $arrivals $corner]} continue
      set early [expr {max($early, $mean - [dict get $arrivals $corner])}]
      if {[dict exists $last_arrivals $sink]} {
        set step [expr {[dict get $arrivals $corner] - [dict get $last_arrivals $sink $corner]}]
        if {[dict get $arrivals $corner] + $step > $mean + 20e-12} {
          set fits 0
        }
      }
    }
    puts [format "eco: %s is %.1f ps before its clock's mean at worst, round %d" $sink [expr {$early * 1e12}] $round]
    if {$early <= 20e-12 || !$fits} continue
    dict set last_arrivals $sink $arrivals
    insert_clock_delay [sta::sta_to_db_inst [[sta::find_pin $sink] instance]]
    dict set next_left $sink $clock_means
  }
  set port_sinks_left $next_left
  if {[dict size $port_sinks_left]} {
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}
dict for {sink arrivals} $last_arrivals {
  set report {}
  dict for {corner time} [lindex [clock_arrivals $sink] 1] {
    lappend report [format "%s %+.1f ps" $corner [expr {($time - [dict get [lindex [dict get $port_sinks_before $sink] 1] $corner]) * 1e12}]]
  }
  puts "eco: $sink from its clock's mean after the delay: [join $report {, }]"
}
puts "eco: $port_delays_inserted clock buffers put in front of port registers"

# PARASITICS AFTER THE EDITS
# A clock pin moved to another net leaves the estimator with pending nets, and the repair below then
# stops with EST-0104 (r13, in both partitions). The estimates are made again and the extraction read
# over them, so only the nets changed so far keep estimated or partly extracted values.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

if {$::env(SETUP_SCAN_EN_LOW)} {
  set_case_analysis 0 [get_ports scan_en]
}
# SETUP BY VT SWAPS
# Vt swaps go first: they add and move no cell, which the B0 rounds count against 4% of the instances,
# and made beside the resizer they keep their wires, so they need no route. (The resizer's own swaps
# lose their nets' wires at its next update: in r14's B0 pipe one swap left two nets to route.) On each
# path under the setup margin, the cell with the largest delay that has a faster flavor is swapped, if
# every hold path through it keeps ECO_VT_SETUP_GUARD_PS over the hold margin and SLVT stays under
# ECO_MAX_SLVT_PERCENT. The general repair then takes what is left.
if {![info exists ::env(ECO_VT_SETUP_GUARD_PS)]} {
  set ::env(ECO_VT_SETUP_GUARD_PS) 10
}
proc faster_master {master} {
  set flavor [vt_split $master]
  if {![llength $flavor]} {
    return ""
  }
  lassign $flavor base vt
  set index [lsearch {R L SL} $vt]
  if {$index < 0 || $index >= 2} {
    return ""
  }
  if {$index == 1 && [slvt_share] >= $::env(ECO_MAX_SLVT_PERCENT)} {
    return ""
  }
  set faster [[ord::get_db] findMaster $base[lindex {R L SL} [expr {$index + 1}]]]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}
proc setup_vt_swaps {spef} {
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {
    # The paths' cells and stage delays are collected first: timing queries below invalidate the paths.
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 2000 \
        -endpoint_path_count 1] {
      set cells {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell ne ""} {
            set master [get_property $cell ref_name]
            if {![is_register $master] && ![string match ICG* $master] && ![string match clkbuf_* [get_full_name $cell]]} {
              lappend cells [list $cell $pin [expr {$arrival - $previous}]]
            }
          }
        }
        set previous $arrival
      }
      lappend candidates $cells
    }
    if {![llength $candidates]} break
    if {$::env(SETUP_SCAN_EN_LOW)} {
      unset_case_analysis [get_ports scan_en]
    }
    set guard [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_VT_SETUP_GUARD_PS)}]
    set chosen [dict create]
    foreach cells $candidates {
      set best ""
      set best_delay -1
      foreach entry [lsort -real -decreasing -index 2 $cells] {
        lassign $entry cell pin delay
        if {[dict exists $chosen [get_full_name $cell]]} {
          set best ""
          break
        }
        if {[faster_master [get_property $cell ref_name]] eq ""} continue
        set hold [get_property $pin slack_min]
        if {$hold ne "INF" && $hold < $guard} continue
        set best $cell
        break
      }
      if {$best ne ""} {
        dict set chosen [get_full_name $best] $best
      }
    }
    if {$::env(SETUP_SCAN_EN_LOW)} {
      set_case_analysis 0 [get_ports scan_en]
    }
    if {![dict size $chosen]} break
    dict for {name cell} $chosen {
      set inst [sta::sta_to_db_inst $cell]
      set from [[$inst getMaster] getName]
      set to [faster_master $from]
      if {$to eq ""} continue
      $inst swapMaster $to
      puts "eco: $name $from -> [$to getName] for setup"
      incr swapped
    }
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts [format "eco: after round %d of setup by Vt swaps, setup %.1f ps" $round [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  return $swapped
}
puts [format "eco: %d cells swapped to a faster Vt for setup, SLVT at %.2f%% of the cells" [setup_vt_swaps $spef] \
  [slvt_share]]
# The general repair runs only if a path is still under the margin, since the resizer's next run takes
# the wires off the nets of the cells that it swapped (B0 r14: one swap left two nets to route).
if {[sta::worst_slack_cmd max] < $::env(ECO_SETUP_MARGIN) * 1e-12} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) \
    -repair_tns 100 {*}$::env(ECO_SETUP_OPTIONS)
}
if {$::env(SETUP_SCAN_EN_LOW)} {
  unset_case_analysis [get_ports scan_en]
}

# HOLD BY VT SWAPS
# A hold miss is first mended by a slower flavor of a cell on its path (SLVT to LVT, LVT to RVT), which
# keeps footprint and wires, so it needs no route: r13's pipe ECO needed a route for two hold buffers
# alone (0.6 ps), and that route did not converge. On each path under the hold margin, the cell with the
# most setup slack is swapped, if every setup path through it keeps ECO_VT_HOLD_GUARD_PS over the setup
# margin; registers, clock gates and tree buffers stay. What is left goes to the buffering repair below.
if {![info exists ::env(ECO_VT_HOLD_GUARD_PS)]} {
  set ::env(ECO_VT_HOLD_GUARD_PS) 50
}
proc slower_master {master} {
  set flavor [vt_split $master]
  if {![llength $flavor]} {
    return ""
  }
  lassign $flavor base vt
  set index [lsearch {R L SL} $vt]
  if {$index <= 0} {
    return ""
  }
  set slower [[ord::get_db] findMaster $base[lindex {R L SL} [expr {$index - 1}]]]
  return [expr {$slower eq "NULL" ? "" : $slower}]
}
proc hold_vt_swaps {spef} {
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    # The paths' cells are collected first: timing queries below invalidate the paths.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 2000 \
        -endpoint_path_count 1] {
      set cells {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[is_register $master] || [string match ICG* $master] || [string match clkbuf_* $name]} continue
        lappend cells [list $cell $pin]
      }
      lappend candidates $cells
    }
    if {![llength $candidates]} break
    if {$::env(SETUP_SCAN_EN_LOW)} {
      set_case_analysis 0 [get_ports scan_en]
    }
    set guard [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_VT_HOLD_GUARD_PS)}]
    set chosen [dict create]
    foreach cells $candidates {
      set best ""
      set best_slack $guard
      foreach entry $cells {
        lassign $entry cell pin
        set name [get_full_name $cell]
        if {[dict exists $chosen $name]} {
          set best ""
          break
        }
        if {[slower_master [get_property $cell ref_name]] eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack > $best_slack} {
          set best $cell
          set best_slack [expr {$slack eq "INF" ? 1e9 : $slack}]
        }
      }
      if {$best ne ""} {
        dict set chosen [get_full_name $best] $best
      }
    }
    if {$::env(SETUP_SCAN_EN_LOW)} {
      unset_case_analysis [get_ports scan_en]
    }
    if {![dict size $chosen]} break
    dict for {name cell} $chosen {
      set inst [sta::sta_to_db_inst $cell]
      set from [[$inst getMaster] getName]
      $inst swapMaster [slower_master $from]
      puts "eco: $name $from -> [[$inst getMaster] getName] for hold"
      incr swapped
    }
    # Swaps made beside the resizer leave its estimator inconsistent (EST-0104 in the repair below), so
    # the estimates are made again and the extraction read over them, as after the clock-pin moves.
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    report_slack "after round $round of hold by Vt swaps"
  }
  return $swapped
}
puts "eco: [hold_vt_swaps $spef] cells swapped to a slower Vt for hold"
# The buffering repair runs only if a path is still under the margin: once the resizer runs, it takes
# the wires off the nets of cells swapped beside it (r14: four nets of two hold swaps).
if {[sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) * 1e-12} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION) \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
}

# LEGALIZATION OF NEW AND RESIZED CELLS
# Cells that kept their master and place, or changed only their flavor in place, are locked, so only
# new, resized and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} continue
  set state_before [dict get $instances_before $name]
  if {[lindex $state_before 0] ne [[$inst getMaster] getName] && ![vt_only $state_before [inst_state $inst]]} continue
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved_insts} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net is touched if its pins changed or if it reaches a new, resized or moved cell.
set touched_insts [dict create]
set vt_only_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    dict set touched_insts $name 1
  } elseif {[dict get $instances_before $name] ne [inst_state $inst]} {
    if {[vt_only [dict get $instances_before $name] [inst_state $inst]]} {
      incr vt_only_insts
    } else {
      dict set touched_insts $name 1
    }
  }
}
# A net that had wires and lost them in the edits (the resizer takes them off the nets of cells swapped
# beside it) is routed again too.
proc touched {net} {
  set name [$net getName]
  if {[dict exists $::wired_before $name] && [$net getWire] eq "NULL"} {
    return 1
  }
  if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $::touched_insts [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set touched_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [touched $net]} {
    dict set touched_nets [$net getName] 1
  }
}
puts "eco: [dict size $touched_insts] new, resized or moved cells, $vt_only_insts cells swapped to another Vt in place, [dict size $touched_nets] nets touched"

# Router markers in a detailed_route -output_drc report: their number and the signal nets they name.
# The names keep the report's escapes, as the database's do, so the sources are split on blanks.
proc router_markers {report} {
  set count 0
  set nets {}
  if {![file readable $report]} {
    return [list 0 {}]
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  return [list $count [lsort -unique $nets]]
}

proc keep_input {why} {
  puts "eco: $why, so the routed input stands"
  file copy -force $::env(BUILD_DIR)/logs/eco_kept.odb $::env(BUILD_DIR)/$::env(ECO_OUTPUT).odb
  foreach extension {def v} {
    file copy -force $::env(BUILD_DIR)/$::env(ECO_INPUT).$extension $::env(BUILD_DIR)/$::env(ECO_OUTPUT).$extension
    file mtime $::env(BUILD_DIR)/$::env(ECO_OUTPUT).$extension [clock seconds]
  }
}
set route_needed [expr {[dict size $touched_insts] > 0 || [dict size $touched_nets] > 0}]
if {!$route_needed && $vt_only_insts == 0} {
  keep_input "nothing changed"
  exit 0
}

if {$route_needed} {
  # ROUTES OF THE TOUCHED NETS
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ![dict exists $touched_nets [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: wires of $destroyed nets removed"
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/logs/congestion_eco.rpt

  # FILL AND DETAILED ROUTE
  # A pin without an access point (DRT-1231) can stop the router on a net that was not touched. That
  # net loses its wires too, and the route starts again.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  # The router's own report can keep markers at its work tiles' edges that sign-off's fresh check of
  # the same wires does not find: on top20 it ended with 48 (36 shorts, on a 4 um pitch in the ring
  # column and the south strip), the same 48 after their nets were routed again twice, and sign-off's
  # routing check passed that layout. They are counted here and left to sign-off.
  set_thread_count $::env(NUM_CORES)

  # CLOCK TREE RULES
  # The tree's nets carry a double-spacing rule, and their pin vias were drawn tapered to the default
  # rule. The detailed router reads those wires back without the taper and does not close on the spacing
  # markers at the pin vias (the pipe's A0 round of 9cc7189 kept about 700 after three passes). As in the
  # metal-only stage, untouched tree nets are routed without their rule, and each gets its own wire back
  # where the route left its shapes as they were.
  set held {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL" || [dict exists $touched_nets [$net getName]]} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend held $net $rule $copy
    $net setNonDefaultRule NULL
  }
  puts "eco: [expr {[llength $held] / 3}] untouched nets routed without their clock tree rule"

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(BUILD_DIR)/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      lassign [router_markers $::env(BUILD_DIR)/logs/eco_drc.rpt] markers nets
      puts "eco: the detailed route ended with $markers markers in its own report, on [llength $nets] nets"
      break
    }
    set nets {}
    foreach line [split "$log\n$message" "\n"] {
      if {![string match *DRT-1231* $line]} continue
      if {[regexp {net (\S+)} $line -> name]} {
        lappend nets [string trim $name ".,"]
      } elseif {[regexp {Pin (\S+) does not have access point} $line -> pin]} {
        # The message can name the pin alone (r13: u_spill.gen_entry\[14\].rule_q\[8\]$_DFF_P_/SE), so
        # its net is looked up. The database's instance names hold the escapes as printed.
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
          }
        }
      }
    }
    if {$attempt >= 3 || ![llength $nets]} {
      keep_input "the ECO's detailed route failed ($message)"
      exit 0
    }
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched_nets $name 1
        puts "eco: $name has a pin without access, its wires removed"
      }
    }
  }

  # TREE WIRES BACK
  write_def $::env(BUILD_DIR)/logs/eco_routed.def
  set routes_input [def_routes $::env(BUILD_DIR)/$::env(ECO_INPUT).def]
  set routes_routed [def_routes $::env(BUILD_DIR)/logs/eco_routed.def]
  set restored 0
  foreach {net rule copy} $held {
    set name [$net getName]
    if {[dict exists $routes_routed $name] && [dict exists $routes_input $name] &&
        [untapered [dict get $routes_routed $name]] eq [untapered [dict get $routes_input $name]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $copy attach $net
      incr restored
    } else {
      puts "eco: $name was routed again and keeps its new wire"
      odb::dbWire_destroy $copy
    }
    $net setNonDefaultRule $rule
  }
  puts "eco: $restored tree nets have their own wires back"
} else {
  # VT SWAPS ALONE
  # No cell moved and no net changed its pins, so every wire stands and no route is needed. The same
  # fillers go back in their places.
  foreach filler $fillers_before {
    lassign $filler name master x y orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  global_connect
  check_placement -verbose
  puts "eco: [llength $fillers_before] fillers put back, no route needed"
}

# RESULT
# Untouched nets must keep their wires exactly. The layout is kept only if the worse slack of setup
# and hold improves without more limit misses, or if limit misses fall with both slacks at their
# margins; otherwise the routed input stands.
save_stage 8_1_eco
write_def $::env(BUILD_DIR)/8_1_eco.def
write_verilog $::env(BUILD_DIR)/8_1_eco.v
set routes_before [def_routes $::env(BUILD_DIR)/$::env(ECO_INPUT).def]
set routes_after [def_routes $::env(BUILD_DIR)/8_1_eco.def]
set kept 0
set rerouted 0
set lost 0
dict for {name segments} $routes_before {
  if {[dict exists $touched_nets $name]} continue
  if {![dict exists $routes_after $name]} {
    incr lost
  } elseif {[dict get $routes_after $name] eq $segments} {
    incr kept
  } else {
    incr rerouted
  }
}
set routed_after [routed_nets]
puts "eco: $routed_before signal nets had wires before the ECO and $routed_after after it"
puts "eco: of the untouched routed nets, $kept kept their wires exactly, $rerouted were routed again by the detailed router beside the changes, and $lost lost their wires"

# The layout was saved before its extraction, which rewrites the wires in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set eco_spef $::env(BUILD_DIR)/logs/eco_result.spef
write_spef $eco_spef
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
set after [report_slack "after the ECO"]
set slew_after [dict merge [slew_violators] [concat {*}[lmap sink [concat [clock_slew_sinks] [dict keys [port_skew_sinks]]] {list $sink $sink}]]]
puts "eco: [dict size $slew_after] drivers or clock pins over their limits after the ECO"
# Better: the worse slack rises, or one slack rises and the other does not fall (B0 r14: the pipe's
# setup rose from 6.7 to 14.4 ps with hold at 0.4 ps, its worse slack, unchanged).
# Slacks are compared to 0.1 ps, as reported.
lassign [lmap value $before {expr {round($value * 10)}}] setup_before hold_before
lassign [lmap value $after {expr {round($value * 10)}}] setup_after hold_after
set pareto [expr {$setup_after >= $setup_before && $hold_after >= $hold_before &&
  ($setup_after > $setup_before || $hold_after > $hold_before)}]
set better_slack [expr {([tcl::mathfunc::min {*}$after] > [tcl::mathfunc::min {*}$before] || $pareto) &&
  [dict size $slew_after] <= [dict size $slew_before]}]
set better_slew [expr {[dict size $slew_after] < [dict size $slew_before] && [lindex $after 0] >= min($::env(ECO_SETUP_MARGIN), [lindex $before 0]) && [lindex $after 1] >= min($::env(ECO_HOLD_MARGIN), [lindex $before 1])}]
if {$lost > 0 || $routed_after < $routed_before} {
  keep_input "the ECO's layout lost wires"
} elseif {$better_slack || $better_slew} {
  puts "eco: the ECO's layout is kept"
  foreach extension {odb def v} {
    file copy -force $::env(BUILD_DIR)/8_1_eco.$extension $::env(BUILD_DIR)/$::env(ECO_OUTPUT).$extension
  }
} elseif {[dict size $slew_after] > [dict size $slew_before]} {
  keep_input "the ECO's layout has more drivers or clock pins over their limits ([dict size $slew_after] against [dict size $slew_before])"
} else {
  keep_input "the ECO made the worst slack no better"
}
