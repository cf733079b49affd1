# Run alone, this reads the synthesized top. Sourced by the floorplan, it uses the loaded block.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(BUILD_DIR)/synth/objects/vars.tcl
  read_db $::env(BUILD_DIR)/synth/1_synth.odb
}
set database [ord::get_db]
set tech [$database getTech]
set dbu [$tech getDbUnitsPerMicron]

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# GRIDS
# A partition origin must sit on a placement site and on the M1, M3 and M5 tracks in x, and on a row
# and the M4 tracks in y, so that the partitions' pins land on the top's tracks.
set site [lindex [[lindex [$database getLibs] 0] getSites] 0]
set x_grid [$site getWidth]
foreach layer {M1 M3 M5} {
  set x_grid [lcm $x_grid [[$tech findLayer $layer] getPitch]]
}
set y_grid [lcm [$site getHeight] [[$tech findLayer M4] getPitch]]

# PARTITION SIZES
# Taken from the abstracts' LEFs, so a resized partition moves the outline with it.
set pipe [$database findMaster bfc_pipe]
set rebuild [$database findMaster bfc_rebuild]
if {$pipe eq "NULL" || $rebuild eq "NULL"} {
  utl::error FLW 50 "the bfc_pipe and bfc_rebuild abstracts are not loaded"
}
set pipe_width [$pipe getWidth]
set rebuild_width [$rebuild getWidth]
set row_height [expr {max([$pipe getHeight], [$rebuild getHeight])}]

# MARGINS
foreach name {EDGE_MARGIN RING_COLUMN_WIDTH SOUTH_STRIP NORTH_BAND MACRO_KEEPOUT} {
  set margin($name) [expr {round($::env($name) * $dbu)}]
}
set channel_limit [expr {10 * $dbu}]

# ROW OF PARTITIONS
# The ring node column comes first, then one slot each for the rebuild engine and pipes 0 to 3. A
# channel is two keep-outs wide and is left to routing. Pipe 3 ends on the core's east edge.
set core_left $margin(EDGE_MARGIN)
set core_bottom $margin(EDGE_MARGIN)
set partition_bottom [snap_up [expr {$core_bottom + $margin(SOUTH_STRIP)}] $y_grid]
set x [snap_up [expr {$core_left + $margin(RING_COLUMN_WIDTH) + $margin(MACRO_KEEPOUT)}] $x_grid]
set partition_slots {}
foreach width [list $rebuild_width $pipe_width $pipe_width $pipe_width $pipe_width] {
  lappend partition_slots [list $x $partition_bottom]
  set east [expr {$x + $width}]
  set x [snap_up [expr {$east + 2 * $margin(MACRO_KEEPOUT)}] $x_grid]
}
set channel [expr {[lindex $partition_slots 2 0] - [lindex $partition_slots 1 0] - $pipe_width}]
set strip [expr {$partition_bottom - $core_bottom}]
foreach {name width} [list channel $channel "south strip" $strip] {
  if {$width > $channel_limit} {
    utl::error FLW 51 "$name of [microns $width] um is wider than 10 um"
  }
}

# OUTLINE
set core_right $east
set core_top [expr {$partition_bottom + $row_height + $margin(NORTH_BAND)}]
set die_right [expr {$core_right + $margin(EDGE_MARGIN)}]
set die_top [expr {$core_top + $margin(EDGE_MARGIN)}]
set die_area [list 0 0 [microns $die_right] [microns $die_top]]
set core_area [list [microns $core_left] [microns $core_bottom] [microns $core_right] [microns $core_top]]
puts "outline [microns $die_right] x [microns $die_top] um ([format %.2f [expr {double($die_right) / $die_top}]]:1),\
  channel [microns $channel] um, south strip [microns $strip] um"

if {[info exists ::env(OUTLINE_FILE)]} {
  set target [open $::env(OUTLINE_FILE) w]
  puts $target "DIE_AREA=\"$die_area\""
  puts $target "CORE_AREA=\"$core_area\""
  close $target
}
