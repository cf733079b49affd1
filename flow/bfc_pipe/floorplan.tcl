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
# Key-table banks in name order (u_key_b0 .. b3), table macros by table and epoch (u_tbl_t0_e0 ..).
set key_banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {lappend key_banks [$inst getName]}
    fakeram7_256x32 {lappend tables [$inst getName]}
  }
}
set key_banks [lsort -dictionary $key_banks]
set tables [lsort -dictionary $tables]
if {[llength $key_banks] != 4 || [llength $tables] != 6} {
  utl::error FLW 10 "expected 4 key-table and 6 table macros, found [llength $key_banks] and [llength $tables]"
}
set key_master [[$block findInst [lindex $key_banks 0]] getMaster]
set table_master [[$block findInst [lindex $tables 0]] getMaster]
set key_width [expr {[$key_master getWidth] / double($dbu)}]
set key_height [expr {[$key_master getHeight] / double($dbu)}]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# MIDDLE BAND
# The band is one key bank tall. The north band holds the input flops, the hash and the spill
# compare, which are most of the logic, so it takes 70% of the remaining height.
set free_height [expr {$top - $bottom - $key_height}]
set band_bottom [expr {$bottom + round(0.3 * $free_height / $row) * $row}]

# Macros stand in pairs whose pin edges face a shared channel. Backs touch at a two-site gap, and the
# last table column faces the east edge. The four channels share the width that is left.
set back_gap [expr {2 * $site}]
set channel [expr {($right - $left - 4 * $key_width - 3 * $table_width - 3 * $back_gap) / 4.0}]
set channel [expr {floor($channel / $site) * $site}]

set x $left
set columns {}
foreach bank $key_banks orientation {MY R0 MY R0} {
  lappend columns [list $bank $x $orientation]
  set x [expr {$x + $key_width + ($orientation eq "MY" ? $channel : $back_gap)}]
}
# Epoch 1 stands one row above epoch 0. Its lowest output pin is 48 nm from its edge, and an abutting
# neighbour's M4 obstruction leaves no room for the spacing rule there.
foreach table {0 1 2} orientation {MY R0 MY} {
  foreach epoch {0 1} {
    lappend columns [list [lindex $tables [expr {2 * $table + $epoch}]] $x $orientation [expr {$epoch * ($table_height + $row)}]]
  }
  set x [expr {$x + $table_width + ($orientation eq "MY" ? $channel : $back_gap)}]
}

foreach column $columns {
  lassign $column name x orientation lift
  if {$lift eq ""} {
    set lift 0.0
  }
  place_macro -macro_name $name -location [list $x [expr {$band_bottom + $lift}]] -orientation $orientation
}

# PINS
# Keys enter over the whole north edge. Results leave on the south edge under the key banks, where
# the compare sits, and the update spine enters on the south edge under the tables. The clock is at
# the centre of the south edge, below the top's clock trunk.
set width [expr {$right - $left}]
set middle [expr {($left + $right) / 2.0}]
place_edge_pins [concat key_valid [bus_bits key_tag 16] [bus_bits key_data 120] key_ready] north [expr {$left + 2}] [expr {$right - 2}]

set results [concat res_valid res_hit res_spill [bus_bits res_rule 10] [bus_bits res_tag 16]]
place_edge_pins $results south [expr {$left + 2}] [expr {$middle - 12}]
place_edge_pins [concat rst_n scan_en [bus_bits scan_in 2] [bus_bits scan_out 2]] south [expr {$middle - 8}] [expr {$middle - 2}]
place_edge_pins clk south $middle $middle

set spine [concat upd_valid [bus_bits upd_op 4] [bus_bits upd_rule 10] [bus_bits upd_index 5] \
  [bus_bits upd_table 2] [bus_bits upd_addr 8] [bus_bits upd_word 32] [bus_bits upd_key 120] upd_flag upd_credit]
place_edge_pins $spine south [expr {$middle + 2}] [expr {$right - 2}]
