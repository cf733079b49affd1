source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set site 0.054
set row 0.27

# SRAMS BY DATA FLOW
# Master key list banks u_mkl_b0 .. b3, then the peel state u_peel_t0 .. t2 and the peel stack.
set key_banks {}
set peel {}
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    u_mkl_b*.u_macro {lappend key_banks [$inst getName]}
    u_peel_t*.u_macro {lappend peel [$inst getName]}
    u_stack.u_macro {set stack [$inst getName]}
  }
}
set key_banks [lsort -dictionary $key_banks]
set peel [lsort -dictionary $peel]
if {[llength $key_banks] != 4 || [llength $peel] != 3 || ![info exists stack]} {
  utl::error FLW 11 "expected 4 master-list banks, 3 peel-state macros and the stack"
}
set key_master [[$block findInst [lindex $key_banks 0]] getMaster]
set peel_master [[$block findInst [lindex $peel 0]] getMaster]
set key_width [expr {[$key_master getWidth] / double($dbu)}]
set key_height [expr {[$key_master getHeight] / double($dbu)}]
set peel_width [expr {[$peel_master getWidth] / double($dbu)}]
set peel_height [expr {[$peel_master getHeight] / double($dbu)}]

# MIDDLE BAND
# The hash and the state machines sit north of the band, the token stream and its credits south.
set free_height [expr {$top - $bottom - $key_height}]
set band_bottom [expr {$bottom + round(0.4 * $free_height / $row) * $row}]

# Pin edges face three channels: two between master-list pairs and one between the peel columns,
# where the one-cycle peel-state update sits among its three SRAMs.
set back_gap [expr {2 * $site}]
set channel [expr {($right - $left - 4 * $key_width - 2 * $peel_width - 2 * $back_gap) / 3.0}]
set channel [expr {floor($channel / $site) * $site}]

set columns {}
set x $left
foreach bank $key_banks orientation {MY R0 MY R0} {
  lappend columns [list $bank $x $orientation 0.0]
  set x [expr {$x + $key_width + ($orientation eq "MY" ? $channel : $back_gap)}]
}
# A stacked SRAM stands one row above the one below it. Its lowest output pin is 48 nm from its
# edge, and an abutting neighbour's M4 obstruction leaves no room for the spacing rule there.
foreach pair [list [lrange $peel 0 1] [list [lindex $peel 2] $stack]] orientation {MY R0} {
  lappend columns [list [lindex $pair 0] $x $orientation 0.0]
  lappend columns [list [lindex $pair 1] $x $orientation [expr {$peel_height + $row}]]
  set x [expr {$x + $peel_width + $channel}]
}

foreach column $columns {
  lassign $column name x orientation lift
  place_macro -macro_name $name -location [list $x [expr {$band_bottom + $lift}]] -orientation $orientation
}

# PINS
# Commands, responses, epoch and status face the ring node and the epoch controller on the west edge.
# The token stream and its credits leave at the south-east corner toward the spine head. The clock
# is at the centre of the south edge.
set middle [expr {($left + $right) / 2.0}]
set west_pins [concat cmd_valid [bus_bits cmd_op 3] [bus_bits cmd_rule 10] [bus_bits cmd_key 120] \
  rsp_valid [bus_bits rsp_status 8] [bus_bits rsp_data 32] epoch flip_req flip_done \
  [bus_bits stat_spill_used 5] stat_busy]
place_edge_pins $west_pins west [expr {$bottom + 2}] [expr {$top - 2}]

place_edge_pins [concat rst_n scan_en [bus_bits scan_in 2] [bus_bits scan_out 2]] south [expr {$middle - 8}] [expr {$middle - 2}]
place_edge_pins clk south $middle $middle

set stream [concat upd_valid [bus_bits upd_op 4] [bus_bits upd_rule 10] [bus_bits upd_index 5] \
  [bus_bits upd_table 2] [bus_bits upd_addr 8] [bus_bits upd_word 32] [bus_bits upd_key 120] upd_flag \
  [bus_bits upd_credit 4]]
place_edge_pins $stream south [expr {$middle + 2}] [expr {$right - 2}]
