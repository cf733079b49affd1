source $::env(BUILD_DIR)/synth/objects/vars.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc open_stage {database} {
  global platform_dir

  # CORNERS
  # Setup is repaired at the slow corner and hold at both. The SRAMs have one view, read into each
  # corner, which STA-1140 reports. The kit's fast XOR and half-adder views have arcs that the slow
  # ones lack, and STA-1111 lists them cell by cell. Neither matters here.
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners slow fast
  set slow_extra {}
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    set slow_extra $::env(ADDITIONAL_LIBS)
  }

  # A hardened partition has a view per corner, which the fast corner must read.
  set fast_extra $slow_extra
  if {[info exists ::env(FAST_ADDITIONAL_LIBS)]} {
    set fast_extra $::env(FAST_ADDITIONAL_LIBS)
  }
  foreach file [concat $::env(WC_NLDM_LIB_FILES) $slow_extra] {
    read_liberty -corner slow $file
  }
  foreach file [concat $::env(BC_NLDM_LIB_FILES) $fast_extra] {
    read_liberty -corner fast $file
  }

  # DESIGN
  read_db $database
  set_dont_use $::env(DONT_USE_CELLS)

  # CONSTRAINTS
  # A warning while the SDC is read means a name that matches nothing, so it stops the stage.
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
    utl::error FLW 1 "constraints: $warning"
  }

  # PARASITICS
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}
