set database [odb::dbDatabase_create]
odb::read_db $database $::env(GRID_IN)
set block [[$database getChip] getBlock]
set edit $::env(GRID_EDIT)

# EDIT ONE SUPPLY NET
# Move and remove act on the first wire of VDD that is not a via. Strip removes every special wire of VSS.
if {$edit eq "strip"} {
  foreach swire [[$block findNet VSS] getSWires] {
    odb::dbSWire_destroy $swire
  }
} else {
  set swire [lindex [[$block findNet VDD] getSWires] 0]
  foreach box [$swire getWires] {
    if {![$box isVia]} break
  }
  set layer [$box getTechLayer]
  set shape_type [$box getWireShapeType]
  set direction [$box getDirection]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbSBox_destroy $box
  if {$edit eq "move"} {
    set pitch [$layer getPitch]
    odb::dbSBox_create $swire $layer [expr {$x0 + $pitch}] $y0 [expr {$x1 + $pitch}] $y1 $shape_type $direction
  }
}

odb::write_db $database $::env(GRID_OUT)
puts "grid_edit: $edit in $::env(GRID_OUT)"
