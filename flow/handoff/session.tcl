source $::env(HANDOFF_VARS)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# LIBRARIES OF ONE CORNER
# A partition takes its SRAM views from its own settings. The top takes the partitions' views of the
# revision being handed off, at the same corner, and never the slow views that its settings name.
proc corner_libraries {corner} {
  set cells [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
    fast $::env(BC_NLDM_LIB_FILES)] $corner]
  if {[info exists ::env(HANDOFF_PARTITIONS)] && $::env(HANDOFF_PARTITIONS) ne ""} {
    set macros {}
    foreach folder $::env(HANDOFF_PARTITIONS) {
      lappend macros $folder/[file tail $folder]_$corner.lib
    }
  } elseif {[info exists ::env(ADDITIONAL_LIBS)]} {
    set macros $::env(ADDITIONAL_LIBS)
  } else {
    set macros {}
  }
  return [concat $cells $macros]
}

# CONSTRAINTS
# A warning while the SDC is read means a name that matches nothing, so the session stops.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
    utl::error FLW 1 "constraints: $warning"
  }
}
