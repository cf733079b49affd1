source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl
source $::env(PROJECT_ROOT)/flow/bfc_top/outline.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# PARTITIONS
# The rebuild engine takes the first slot and the pipes follow in name order, so pipe 0 is next to
# the engine and pipe 3 at the east end. Every copy stays R0, because the pipe is one master.
set rebuild_insts {}
set pipe_insts {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bfc_rebuild {lappend rebuild_insts [$inst getName]}
    bfc_pipe {lappend pipe_insts [$inst getName]}
  }
}
set partitions [concat $rebuild_insts [lsort -dictionary $pipe_insts]]
if {[llength $rebuild_insts] != 1 || [llength $pipe_insts] != 4} {
  utl::error FLW 52 "expected one rebuild engine and four pipes, found [llength $rebuild_insts] and [llength $pipe_insts]"
}
foreach name $partitions slot $partition_slots {
  lassign $slot x y
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation R0 -exact
}

# KEY AND RESULT PORTS
# Each key or result port goes straight to one pipe pin, key ready through one gate. The port takes
# that pin's x on the die edge that the pin faces, so the two are joined by a short M5 wire across the
# north band or the strip.
suppress_message PPL 70
set pin_size {0.024 0.192}
set placed_ports 0
foreach port [$block getBTerms] {
  if {![regexp {^(key|res)[0-3]_} [$port getName]]} continue
  set pin ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  # key{p}_ready passes the gate with the pipe's reset register, so its pipe pin is one cell back.
  if {$pin eq ""} {
    foreach driver [[$port getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach iterm [[$input getNet] getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
          }
        }
      }
    }
  }
  if {$pin eq ""} {
    utl::error FLW 53 "port [$port getName] reaches no partition pin"
  }
  set box [$pin getBBox]
  set partition_box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$partition_box yMax]} {
    set y [$die yMax]
  } elseif {[$box yMin] == [$partition_box yMin]} {
    set y [$die yMin]
  } else {
    utl::error FLW 54 "pin [[$pin getInst] getName]/[[$pin getMTerm] getName] is not on a north or south edge"
  }
  place_pin -pin_name [$port getName] -layer M5 -location [list [microns $x] [microns $y]] \
    -pin_size $pin_size -force_to_die_boundary
  incr placed_ports
}
puts "$placed_ports key and result ports placed over their pipe pins"

# CLOCK AND RESET
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_edge_pins clk south $middle $middle
place_edge_pins rst_n south [expr {$middle - 1}] [expr {$middle - 1}]

# RING AND TEST PORTS
# Ring ports take the upper part of the west edge, beside the ring node. Scan ports sit low, close
# to the strip, where their nets turn east toward the partitions' scan pins.
set ring_ports {}
set test_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match ring_* $name] || $name eq "rst_ring_n"} {
    lappend ring_ports $name
  } elseif {[string match scan_* $name]} {
    lappend test_ports $name
  }
}
set core_bottom_edge [expr {[$core yMin] / double($dbu)}]
set core_top_edge [expr {[$core yMax] / double($dbu)}]
set split [expr {$core_bottom_edge + 0.35 * ($core_top_edge - $core_bottom_edge)}]
place_edge_pins [lsort -dictionary $ring_ports] west [expr {$core_top_edge - 2}] [expr {$split + 2}]
place_edge_pins [lsort -dictionary $test_ports] west [expr {$split - 2}] [expr {$core_bottom_edge + 2}]
