source $::env(PROJECT_ROOT)/flow/scripts/open.tcl
open_stage $::env(BUILD_DIR)/4_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches gets a buffer of its own, including those that go straight to a
# partition pin. The key buffers land in the north band, the result buffers in the strip.
buffer_ports

# COUNTER REGIONS
# A pipe's counters take only res_valid and res_hit from it, while their readback chain runs west
# toward the ring node, so the placer drew all four into the ring column (top05) and res_hit
# crossed up to 490 um of the strip. Each counter's registers are held to the strip under their own
# pipe, and their logic follows them. The detailed placer keeps every other cell out of a region, so
# each region takes only the strip's lowest eight rows.
set core [$block getCoreArea]
set region_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
# The pipes are taken in name order. Sorting their handles sorted them by address, so the regions'
# order, and with it the placement, changed from one build of the same commit to the next (top21).
foreach pipe_name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bfc_pipe"} continue
  $inst getName
}]] {
  set pipe [$block findInst $pipe_name]
  regexp {(\d+)$} [$pipe getName] -> index
  set box [$pipe getBBox]
  set region [odb::dbRegion_create $block counters_$index]
  odb::dbBox_create $region [$box xMin] [$core yMin] [$box xMax] [expr {[$core yMin] + $region_height}]
  set group [odb::dbGroup_create $region counters_$index]
  set prefix "g_counters\\\[$index\\\].u_counters."
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      $group addInst $inst
    }
  }
  if {[llength [$group getInsts]] == 0} {
    utl::error FLW 63 "no registers of g_counters\[$index\] found"
  }
  puts "counters of [$pipe getName]: [llength [$group getInsts]] registers in the strip under it"
}

# RESPONSE CROSSING REGION
# The response crossing's holding registers take their data from the counters' read chain and the
# core dispatch, and the placer spread them from the ring column to 74 um into the strip; their leaf
# nets then spanned 64 x 63 um and their clock pins read 160 ps at TT in sign-off (top10). Its
# registers are held to the lower part of the ring column, beside the ring node above them.
set rebuild [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bfc_rebuild"} continue
  set inst
}] 0]
set rebuild_box [$rebuild getBBox]
set region [odb::dbRegion_create $block response_crossing]
odb::dbBox_create $region [$core xMin] [$rebuild_box yMin] \
  [expr {[$rebuild_box xMin] - round($::env(MACRO_KEEPOUT) * $dbu)}] [expr {[$rebuild_box yMin] + round(40.0 * $dbu)}]
set group [odb::dbGroup_create $region response_crossing]
set prefix "u_rsp_crossing."
foreach inst [$block getInsts] {
  if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  utl::error FLW 64 "no registers of u_rsp_crossing found"
}
puts "response crossing: [llength [$group getInsts]] registers in the ring column"

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# SPARE CELLS
# The strip's groups sit on the first row above the counters' regions, so that each pipe's counters
# have groups within 20 um.
source $::env(PROJECT_ROOT)/flow/bfc_top/spares.tcl
spare_top_groups $block [expr {[$rebuild_box xMin] - round($::env(MACRO_KEEPOUT) * $dbu)}] \
  [expr {[$rebuild_box yMin] - round($::env(MACRO_KEEPOUT) * $dbu)}] 9

# SYNCHRONIZERS
# The placer draws a synchronizer's first stage toward its asynchronous source: in top17
# u_core_reset_to_ring.meta_q sat 87 um from its ring_clk leaf, and its clock pin read 91.5 ps at TT.
# Both stages of every synchronizer go to the cells that the second stage drives, among the other
# registers of their clock, and are legalized there with the rest.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Registers whose D a net reaches through buffers and inverters only.
proc d_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
      lappend found {*}[d_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set synchronizers 0
foreach first [$block getInsts] {
  if {![string match *meta_q* [$first getName]] || ![string match SDFH* [[$first getMaster] getName]]} continue
  set seconds [d_loads [[$first findITerm QN] getNet]]
  if {[llength $seconds] != 1} {
    utl::error FLW 67 "synchronizer stage [$first getName] drives [llength $seconds] second stages"
  }
  set second [lindex $seconds 0]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$second findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $second || [[$inst getMaster] isBlock]} continue
    lassign [cell_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    lassign [cell_centre $second] sum_x sum_y
    set count 1
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set from [cell_centre $first]
  foreach inst [list $first $second] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
  puts [format "synchronizer %s: both stages to (%.1f, %.1f) um, first stage was at (%.1f, %.1f) um" [$first getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}]]
  incr synchronizers
}
if {$synchronizers == 0} {
  utl::error FLW 68 "no synchronizer stages found"
}

# SCAN CHAINS
# Chain 10 holds the top's clk registers and chain 11 its ring_clk registers, so no chain mixes the
# two clocks. Both ports are on the west edge, so each chain runs east along the south half of its
# registers and comes back west along the north half.
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    utl::error FLW 60 "scan flop [$inst getName] is clocked by '$clocks'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clocks [list $inst $x $y]
}

foreach {clock flops} $domains index {10 11} {
  set median [lindex [lsort -integer -index 2 $flops] [expr {[llength $flops] / 2}] 2]
  set outward {}
  set homeward {}
  foreach flop $flops {
    if {[lindex $flop 2] < $median} {
      lappend outward $flop
    } else {
      lappend homeward $flop
    }
  }
  set order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $homeward]]

  # CHAIN ENDS
  # The first and last flops of a chain face the scan ports, and sign-off holds their clock arrival to
  # the mean of the port registers. A flop behind a clock gate arrives later: the first flop of chain
  # 10 was u_rsp_crossing.held_seq_q[3], 72 ps after the mean against 46 allowed (run top12). So each
  # end is a flop on the ungated clock net (the net of the clock port itself), and never a
  # synchronizer's first stage. The first is the flop of the outward half on that net nearest to the chain's
  # scan_in port, the last the one of the homeward half nearest to its scan_out port. (The westmost
  # flop of the homeward half lay in the north-west corner of the ring column, the far end of the clk
  # tree from its south-centre root, and arrived 79 ps after the mean at SS, run top16.)
  set clock_net [[$block findBTerm $clock] getNet]
  set ends {}
  foreach part [list $outward $homeward] port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      utl::error FLW 66 "no placed port $port for scan chain $index"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates [lmap flop $part {
      set inst [lindex $flop 0]
      if {[[$inst findITerm CLK] getNet] ne $clock_net || [string match *meta_q* [$inst getName]]} continue
      list {*}$flop [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
    }]
    if {[llength $candidates] == 0} {
      utl::error FLW 65 "scan chain $index has no flop on the ungated $clock net in one half"
    }
    lappend ends [lrange [lindex [lsort -integer -index 3 $candidates] 0] 0 2]
  }
  lassign $ends first last
  set order [lsearch -all -inline -not -exact $order $first]
  set order [lsearch -all -inline -not -exact $order $last]
  set order [concat [list $first] $order [list $last]]
  puts "scan chain $index: starts at [[lindex $first 0] getName], ends at [[lindex $last 0] getName]"

  # The RTL leaves the top's own scan inputs unread, so they get their port buffers here.
  set core [$block getCoreArea]
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [$core xMin] [[[lindex [$port getBPins] 0] getBBox] yMin]
  $buffer setPlacementStatus PLACED
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the top's own scan outputs low, and synthesis may have put a buffer after the tie
  # cell. Both go, and a buffer from the last flop drives the port.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set net $port_net
  while {1} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
    if {[llength $drivers] != 1 || $loads != 0} {
      utl::error FLW 61 "scan_out\[$index\] is not driven by a tie cell alone"
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    set input_net ""
    if {[string match BUF* $master]} {
      set input_net [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      utl::error FLW 61 "scan_out\[$index\] is driven by $master [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    if {$input_net eq ""} break
    set net $input_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [$core xMin] [[[lindex [$port getBPins] 0] getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index ($clock): [llength $order] flops"
}
global_connect

# CONSTRAINT CHECK
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
if {[string trim $problems] ne ""} {
  utl::error FLW 62 "check_setup found problems"
}
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_1_global
