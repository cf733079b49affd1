source [file join [file dirname [info script]] open.tcl]
open_stage $::env(BUILD_DIR)/3_pdn.odb

# FLOP SWAP
# ASAP7 has no scan twin with Q, so every DFFHQN becomes the SDFH of the same drive and Vt.
# SE goes to scan_en now. SI stays open until the chains are stitched by location after
# global placement.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lmap inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  set inst
}]]
if {$plain} {
  utl::error FLW 30 "$plain flops have no scan twin"
}
puts "swapped $swapped flops to scan flops"

global_connect
save_stage 4_scan
