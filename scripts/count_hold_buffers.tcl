# Counts the hold buffers in each database named in env(DATABASES): the cells whose names begin with
# "hold", which is how repair_timing -hold names the buffers it makes, with their masters and the kinds of
# pin they drive. Run as: DATABASES="a.odb b.odb" openroad -no_init -exit scripts/count_hold_buffers.tcl
#
# The resizer's own message (RSZ-0032, "Inserted N hold buffers") is not a count of cells: the top's tree
# stage of release 1.0 (top25) reported 762 and its database holds 3,699 such cells.
if {![info exists ::env(DATABASES)] || ![llength $::env(DATABASES)]} {
  puts stderr "count_hold_buffers: DATABASES names no database"
  exit 1
}
foreach database $::env(DATABASES) {
  if {![file readable $database]} {
    puts stderr "count_hold_buffers: cannot read $database"
    exit 1
  }
  ord::get_db
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set count 0
  set masters [dict create]
  set loads [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr count
    dict incr masters [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[string match hold* [$load_inst getName]]} {
          dict incr loads "hold buffer"
        } elseif {[[$load_inst getMaster] isBlock]} {
          dict incr loads "partition pin"
        } elseif {[string match SDFH* [[$load_inst getMaster] getName]] && $pin eq "SI"} {
          dict incr loads "scan-in pin"
        } elseif {[string match SDFH* [[$load_inst getMaster] getName]]} {
          dict incr loads "flop $pin"
        } else {
          dict incr loads "other cell"
        }
      }
      dict incr loads "top port" [llength [[$iterm getNet] getBTerms]]
    }
  }
  puts [format "%s: %d hold buffers (%s); loads: %s" $database $count \
    [join [lmap {master n} $masters {format "%d %s" $n $master}] ", "] \
    [join [lmap {kind n} $loads {if {!$n} continue; format "%d %s" $n $kind}] ", "]]
  odb::dbDatabase_destroy $db
}
