source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/4_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# SPARE CELLS
# Spare groups go on a grid over the rows before the chains are stitched, so their flops join a chain.
source [file join [file dirname [info script]] spares.tcl]
spare_partition_groups $block [[$block findBTerm clk] getNet] $::env(SPARE_PERCENT) \
  [expr {round(($::env(MACRO_KEEPOUT) + 1.0) * $dbu)}]

# SCAN CHAINS
# Two chains, one for each half of the block by flop count. Each chain snakes north and south through
# an even number of vertical strips, starting at the strip next to the centre, so both ends come back
# to the scan pins at the middle of the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

foreach chain $chains index {0 1} {
  set west [lindex $chain 0 1]
  set east [lindex $chain end 1]
  set strips [expr {2 * max(1, round(($east - $west) / (20.0 * $dbu)))}]
  set strip_width [expr {($east - $west + 1) / double($strips)}]
  set order {}
  foreach flop $chain {
    set strip [expr {int(([lindex $flop 1] - $west) / $strip_width)}]
    # Chain 0 covers the west half and starts at its east side, chain 1 the reverse.
    set rank [expr {$index == 0 ? $strips - 1 - $strip : $strip}]
    set height [expr {$rank % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend order [list [lindex $flop 0] $rank $height]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, behind the port buffer. The tie cell goes, and the last flop drives
  # the buffer instead.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[$iterm getInst] findITerm A]
    }
  }
  set tie_net [$buffer_input getNet]
  foreach iterm [$tie_net getITerms] {
    if {$iterm ne $buffer_input} {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 40 "scan_out\[$index\] is driven by [[$iterm getInst] getName], not by a tie cell"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $buffer_input disconnect
  odb::dbNet_destroy $tie_net
  $buffer_input connect $previous
  puts "scan chain $index: [llength $order] flops in $strips strips"
}
global_connect

# CONSTRAINT CHECK
# Every endpoint, scan chains included, must be timed by the SDC.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
if {[string trim $problems] ne ""} {
  utl::error FLW 41 "check_setup found problems"
}
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_1_global
