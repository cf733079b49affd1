set block [ord::get_db_block]
set cell_suffix _ASAP7_75t_L

# REGISTERS BY NAME
# Synthesis appends the flop type to a register's name ($_SDFFE_PN0P_ and the like), and the
# database escapes the brackets of the generate scopes. The look-up drops both.
set instance_names [dict create]
foreach inst [$block getInsts] {
  set name [regsub {\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] {}]
  dict lappend instance_names $name [$inst getName]
}

proc register {name} {
  global instance_names
  if {![dict exists $instance_names $name] || [llength [dict get $instance_names $name]] != 1} {
    utl::error FLW 110 "eco-1: no single instance $name"
  }
  return [lindex [dict get $instance_names $name] 0]
}

proc gate {kind near output inputs} {
  global cell_suffix
  set cell [eco_spare $kind$cell_suffix $near]
  dict for {pin net} $inputs {
    eco_connect $cell $pin $net
  }
  set net [eco_net eco1_$output]
  eco_connect $cell Y $net
  return $net
}

# SCAN SUCCESSORS
# Where a register's output is split from the loads it had, the next flop of its scan chain must stay
# on the register: an SI pin on the net, or a hold buffer that leads only to SI pins.
proc scan_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[string match BUF* [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]]} continue
    return 0
  }
  return 1
}

proc move_scan_loads {from to} {
  set moved {}
  foreach iterm [[[ord::get_db_block] findNet $from] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match BUF* [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]])} {
      lappend moved [$inst getName] $pin
    }
  }
  if {![llength $moved]} {
    utl::error FLW 111 "eco-1: no scan successor on $from"
  }
  foreach {inst pin} $moved {
    eco_connect $inst $pin $to
  }
}

# CLEAR_COUNTERS IN THE DISPATCH
# start_clear is a valid command with opcode 7 while no walk and no engine command is running.
set dispatch u_core_dispatch
set walk [register $dispatch.walk_q]
set pending [register $dispatch.engine_pending_q]
set inputs [dict create A [eco_pin_net [register u_cmd_crossing.core_valid] QN]]
foreach pin {B C D} bit {0 1 2} {
  dict set inputs $pin [eco_pin_net [register u_cmd_crossing.core_op\[$bit\]] QN]
}
# The decode sits at the core_op flops, whose QN also start the load gate's ENA path.
set clear_command [gate NOR4xp25 [register u_cmd_crossing.core_op\[1\]] clear_command $inputs]
set start_clear_n [gate NAND4xp25 $walk start_clear_n [dict create A $clear_command B [eco_pin_net $walk QN] \
  C [eco_pin_net $pending QN] D $clear_command]]
set start_clear [gate INVx1 $walk start_clear [dict create A $start_clear_n]]

# A CLEAR starts no engine command and leaves nothing wanted. Its answer takes the default status
# BUSY (8'hc0) with bit 6 cleared, which is ACK (8'h80).
foreach name [list $dispatch.engine_cmd_valid $dispatch.engine_pending_q $dispatch.wanted_q u_rsp_crossing.held_status_q\[6\]] {
  set flop [register $name]
  set next [gate AND2x2 $flop [string map {. _ [ _ ] {}} $name]_next [dict create A [eco_pin_net $flop D] B $start_clear_n]]
  eco_connect $flop D $next
}

set clear [eco_spare SDFHx1$cell_suffix $walk]
eco_connect $clear D $start_clear

# ANSWER LOAD
# The response crossing loads its holding register and toggles for a CLEAR as for any answer. The OR
# goes after answer_load at the load gate's ENA, since the gate's SE stays on scan_en.
set load_gate [register u_rsp_crossing.u_load_gate.u_icg]
set send [register u_rsp_crossing.send_q]
set ring_reset_n [eco_pin_net [register u_ring_reset_to_core.q] QN]
set core_reset_n [eco_pin_net [register u_core_reset_sync.rst_n_out] QN]
set clear_answer [gate NOR2xp33 $load_gate clear_answer [dict create A $start_clear_n B $ring_reset_n]]
set load_n [gate NOR2xp33 $load_gate answer_load_n [dict create A [eco_pin_net $load_gate ENA] B $clear_answer]]
set load [gate INVx1 $load_gate answer_load [dict create A $load_n]]
eco_connect $load_gate ENA $load

# send_q's D already holds answer_load with neither domain in reset, and the CLEAR is ORed in after
# it, which adds no load to answer_load.
set running [gate NOR2xp33 $send core_running [dict create A $core_reset_n B $ring_reset_n]]
set send_d [eco_pin_net $send D]
set send_n [gate AOI22xp5 $send send_next_n [dict create A1 $send_d A2 $send_d B1 $clear_answer B2 $running]]
set send_next [gate INVx1 $send send_next [dict create A $send_n]]
eco_connect $send D $send_next

# COUNTER RESET HEAD
# Synthesis merged pipe 0's counter reset flop into rebuild_rst_n_q, which drives the engine's
# rst_n, pipe 0's counters and the next counter reset flop. rebuild_rst_n_q keeps the engine and its
# scan successor, and a spare flop with the clear on its D takes over the counters.
set engine_reset [register rebuild_rst_n_q]
set counter_reset [eco_pin_net $engine_reset QN]
set engine_reset_q [eco_net eco1_engine_reset]
eco_connect $engine_reset QN $engine_reset_q
move_scan_loads $counter_reset $engine_reset_q
set engine_rst_n [gate INVx2 $engine_reset engine_rst_n [dict create A $engine_reset_q]]
eco_connect u_rebuild rst_n $engine_rst_n

set head [eco_spare SDFHx1$cell_suffix $engine_reset]
set head_next [gate AND2x2 $engine_reset counter_reset_next [dict create A [eco_pin_net $engine_reset D] \
  B [eco_pin_net $clear QN]]]
eco_connect $head D $head_next
set head_drive [eco_spare BUFx2$cell_suffix $engine_reset]
eco_connect $head_drive A [eco_pin_net $head QN]
eco_connect $head_drive Y $counter_reset

# SATURATING COUNTERS
# A result is dropped at valid_q's D when its count will be all ones after this cycle, so the step
# path is left as it is. full_q[0]'s D gives segment 0's flag as it will be, and segment 3 and the
# other flags are read from their QN, so each group of all ones is a NOR.
foreach pipe {0 1 2 3} {
  set counters g_counters\[$pipe\].u_counters
  set valid [register $counters.valid_q]
  # res_valid reaches valid_q through hold buffers, and res_hit gets one spare buffer of delay here,
  # because its new path to valid_q's D has only the four gates below.
  set hit [gate BUFx2 $valid pipe${pipe}_hit [dict create A [eco_pin_net u_pipe$pipe res_hit]]]
  set miss [gate INVx1 $valid pipe${pipe}_miss [dict create A $hit]]

  set terms {}
  foreach count {0 1} kind {hit miss} other [list $miss $hit] {
    set scope $counters.g_count\[$count\]
    set first [register $scope.full_q\[0\]]
    set inputs [dict create]
    foreach pin {A B C D} group {0 1 2 3} {
      if {$group < 3} {
        set segment [dict create]
        foreach bit_pin {A B C D} bit [lmap k {0 1 2 3} {expr {4 * $group + $k}}] {
          dict set segment $bit_pin [eco_pin_net [register $scope.segment_q\[3\]\[$bit\]] QN]
        }
      } else {
        set segment [dict create A [eco_pin_net [register $scope.full_q\[1\]] QN] \
          B [eco_pin_net [register $scope.full_q\[2\]] QN] C $other]
      }
      dict set inputs $pin [gate NOR4xp25 $first pipe${pipe}_${kind}_ones$group $segment]
    }
    lappend terms [eco_pin_net $first D] [gate AND4x1 $first pipe${pipe}_${kind}_upper $inputs]
  }

  set keep [gate AOI22xp5 $valid pipe${pipe}_keep [dict create A1 [lindex $terms 0] A2 [lindex $terms 1] \
    B1 [lindex $terms 2] B2 [lindex $terms 3]]]
  set valid_next [gate AND2x2 $valid pipe${pipe}_valid_next [dict create A [eco_pin_net $valid D] B $keep]]
  eco_connect $valid D $valid_next
}

# OPCODE CHECK IN THE RING NODE
# The frame check reads frame_op_q[1] through a gate that shows opcode 7 as 5 (REBUILD), whose frame
# is also the header alone. The opcode itself goes to the crossing from the input flops. The flop's
# hold path reads the same net, so its D is built again from the header enable and the input word.
set node u_ring_node
set op [lmap bit {0 1 2 3 4 5 6 7} {eco_pin_net [register $node.frame_op_q\[$bit\]] QN}]
set word [dict create]
foreach bit {17 24 25 26 27 28 29 30 31} {
  dict set word $bit [eco_pin_net [register $node.cmd_word\[$bit\]] QN]
}
set stored [register $node.frame_op_q\[1\]]
set seen [eco_pin_net $stored QN]
set stored_n [eco_net eco1_frame_op1_n]
eco_connect $stored QN $stored_n
move_scan_loads $seen $stored_n

# A header for this node: valid after an idle word, in sync, destination 8'h10.
set start_ones [gate NOR4xp25 $stored header_start [dict create A [eco_pin_net [register $node.in_valid_q] QN] \
  B [eco_pin_net [register $node.synced_q] QN] C [dict get $word 28]]]
set start_zeros [gate AND4x1 $stored header_zeros_high [dict create A [eco_pin_net [register $node.prev_valid_q] QN] \
  B [dict get $word 31] C [dict get $word 30] D [dict get $word 29]]]
set low_zeros [gate AND4x1 $stored header_zeros_low [dict create A [dict get $word 27] B [dict get $word 26] \
  C [dict get $word 25] D [dict get $word 24]]]
set header_inputs [dict create A $start_ones B $start_zeros C $low_zeros D $low_zeros]
set header [gate AND4x1 $stored header $header_inputs]
set header_n [gate NAND4xp25 $stored header_n $header_inputs]
set stored_next [gate AOI22xp5 $stored frame_op1_next [dict create A1 $header A2 [dict get $word 17] \
  B1 $header_n B2 $stored_n]]
eco_connect $stored D $stored_next

set upper_zero [gate AND4x1 $stored frame_op_upper_zero [dict create A [lindex $op 4] B [lindex $op 5] \
  C [lindex $op 6] D [lindex $op 7]]]
set low_ones [gate NOR2xp33 $stored frame_op_low_ones [dict create A [lindex $op 0] B [lindex $op 2]]]
set not_clear [gate NAND4xp25 $stored frame_op_not_clear [dict create A $upper_zero B [lindex $op 3] \
  C $low_ones D $low_ones]]
set op1 [gate INVx1 $stored frame_op1 [dict create A $stored_n]]
set seen_cell [eco_spare NAND2xp5$cell_suffix $stored]
eco_connect $seen_cell A $op1
eco_connect $seen_cell B $not_clear
eco_connect $seen_cell Y $seen
