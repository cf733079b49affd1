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

# A counter's four 12-bit segments are an unpacked array. Synthesis keeps them as four words
# (segment_q[k][bit]) or, for some counters, as one 48-bit word with segment k at bits 12k to 12k+11
# (segment_q[0][12k+bit]): r23's B0 top has the second form for pipe 3's hit count alone, where the
# cones of bits 12 to 23, 24 to 35 and 36 to 47 first take in full_q[0], full_q[1] and full_q[2].
# Any other form stops the patch.
proc segment_register {scope segment bit} {
  global instance_names
  if {[dict exists $instance_names $scope.segment_q\[3\]\[0\]]} {
    return [register $scope.segment_q\[$segment\]\[$bit\]]
  }
  if {[dict exists $instance_names $scope.segment_q\[0\]\[47\]] &&
      ![dict exists $instance_names $scope.segment_q\[0\]\[48\]]} {
    return [register $scope.segment_q\[0\]\[[expr {12 * $segment + $bit}]\]]
  }
  utl::error FLW 113 "eco-1: $scope.segment_q is neither four 12-bit words nor one 48-bit word"
}

# PLACES
# Each part of the patch names its place when it is done, and the spares that it took are that
# place's. Repeaters are no place's: they take a buffer from the groups on their way.
set spare_place [dict create]
proc place_done {place} {
  global spares_used spare_place
  foreach name [dict keys $spares_used] {
    if {![dict exists $spare_place $name]} {
      dict set spare_place $name $place
    }
  }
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

# REPEATERS
# A net that runs more than about 80 um along the strip takes buffers from the groups on its way, one
# for every 80 um, or its slew passes the library's limit. Points are in microns.
proc repeat {net from to name} {
  global cell_suffix
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / 80.0)}]
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($count + 1)}]
    set cell [eco_spare_at BUFx3$cell_suffix $x $y]
    dict set ::spare_place $cell repeaters
    eco_connect $cell A $net
    set net [eco_net eco1_${name}_$k]
    eco_connect $cell Y $net
  }
  return $net
}

proc inst_point {name} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_point {name pin} {
  set block [ord::get_db_block]
  set box [[[$block findInst $name] findITerm $pin] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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
# start_clear is a valid command with opcode 7 while no walk and no engine command is running. Its
# loads are the dispatch's own flops, so the decode and the NAND stay beside them.
set dispatch u_core_dispatch
set walk [register $dispatch.walk_q]
set pending [register $dispatch.engine_pending_q]
set inputs [dict create A [eco_pin_net [register u_cmd_crossing.core_valid] QN]]
foreach pin {B C D} bit {0 1 2} {
  dict set inputs $pin [eco_pin_net [register u_cmd_crossing.core_op\[$bit\]] QN]
}
set clear_command [gate NOR4xp25 $walk clear_command $inputs]
set start_clear_nand [gate NAND4xp25 $walk start_clear_nand [dict create A $clear_command B [eco_pin_net $walk QN] \
  C [eco_pin_net $pending QN] D $clear_command]]
set start_clear_n [gate BUFx3 $walk start_clear_n [dict create A $start_clear_nand]]

# A CLEAR starts no engine command.
foreach name [list $dispatch.engine_cmd_valid $dispatch.engine_pending_q] {
  set flop [register $name]
  set next [gate AND2x2 $walk [string map {. _ [ _ ] {}} $name]_next [dict create A [eco_pin_net $flop D] B $start_clear_n]]
  eco_connect $flop D $next
}

set start_clear [gate INVx1 $walk start_clear [dict create A $start_clear_n]]

# Nor does it set the engine's claim on the answer. A CLEAR's decode holds every term of the old
# start_engine and, with engine_pending_q low, no engine response, so the old next state of
# wanted_engine_q is then its resets alone, where B1's is the resets ANDed with the flop's own value:
# the old D ANDed with (not start_clear, or Q).
set wanted [register $dispatch.wanted_engine_q]
set wanted_keep [gate NAND2xp5 $wanted wanted_engine_keep [dict create A $start_clear B [eco_pin_net $wanted QN]]]
set wanted_next [gate AND2x2 $wanted u_core_dispatch_wanted_engine_q_next \
  [dict create A [eco_pin_net $wanted D] B $wanted_keep]]
eco_connect $wanted D $wanted_next

set clear [eco_spare SDFHx1$cell_suffix $walk]
eco_connect $clear D $start_clear
set clear_n [eco_pin_net $clear QN]

# The counter reset head is about 240 um east, beyond what the flop's QN can drive, so that branch
# leaves the dispatch through a buffer of its own.
set clear_east [gate BUFx3 $walk clear_n_east [dict create A $clear_n]]

# ANSWER FROM THE PULSE
# The load gate's ENA and send_q's D are NORs of a reset and the dispatch's idle term (no answer due).
# The pulse is ANDed into that term, so the CLEAR is answered a cycle after its decode, and the
# holding register loads and the toggle flips as for any answer.
set load_gate [register u_rsp_crossing.u_load_gate.u_icg]
set send [register u_rsp_crossing.send_q]
set ring_reset [eco_pin_net [register u_ring_reset_to_core.q] QN]
set load_driver [[[[[ord::get_db_block] findNet [eco_pin_net $load_gate ENA]] getFirstOutput] getInst] getName]
set send_driver [[[[[ord::get_db_block] findNet [eco_pin_net $send D]] getFirstOutput] getInst] getName]
# The idle term is the one input net that the two NORs share. It may have other loads, which keep it.
set idle_pins {}
foreach driver [list $load_driver $send_driver] {
  foreach pin {A B} {
    set net [eco_pin_net $driver $pin]
    if {[string match NOR2* [[[[ord::get_db_block] findInst $driver] getMaster] getName]] && $net ne $ring_reset} {
      dict lappend idle_pins $net $driver $pin
    }
  }
}
set idle_pins [dict filter $idle_pins script {net pins} {expr {[llength $pins] == 4}}]
if {[dict size $idle_pins] != 1} {
  utl::error FLW 112 "eco-1: no idle term shared by $load_driver and $send_driver ($idle_pins)"
}
set idle [lindex $idle_pins 0]
set answer_idle [gate AND2x2 $load_driver answer_idle [dict create A $idle B $clear_n]]
foreach {driver pin} [lindex $idle_pins 1] {
  eco_connect $driver $pin $answer_idle
}

# held_status_q[6] is clocked only with an answer. The CLEAR's ACK (8'h80) is the default BUSY (8'hc0)
# with bit 6 cleared, so bit 6 keeps its D while another answer is due and is 0 otherwise.
set held [register u_rsp_crossing.held_status_q\[6\]]
set status_n [gate INVx1 $held held_status6_n [dict create A [eco_pin_net $held D]]]
set status_next [gate NOR2xp33 $held held_status6_next [dict create A $status_n B $idle]]
eco_connect $held D $status_next

place_done dispatch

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
set engine_rst_n [repeat $engine_rst_n [inst_point $engine_reset] [pin_point u_rebuild rst_n] engine_rst_n]
eco_connect u_rebuild rst_n $engine_rst_n

set clear_east [repeat $clear_east [inst_point $walk] [inst_point $engine_reset] clear_east]
set head [eco_spare SDFHx1$cell_suffix $engine_reset]
set head_next [gate AND2x2 $engine_reset counter_reset_next [dict create A [eco_pin_net $engine_reset D] \
  B $clear_east]]
eco_connect $head D $head_next
set head_drive [eco_spare BUFx2$cell_suffix $engine_reset]
eco_connect $head_drive A [eco_pin_net $head QN]
eco_connect $head_drive Y $counter_reset
place_done "counters 0"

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
          dict set segment $bit_pin [eco_pin_net [segment_register $scope 3 $bit] QN]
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
  place_done "counters $pipe"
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
# The NOR4 is weak and its two loads can sit in different groups: a buffer drives them (B1's first build
# read 360 ps at both, against 320).
set start_ones [gate BUFx2 $stored header_start_buffer [dict create A $start_ones]]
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
place_done "ring node"

# SPARES AT EACH PLACE
# For each place the patch touches: the spares that its part took, and the spares within 20 um of the
# place's registers that no other part took, by kind. A place should hold at least twice what its
# part takes. Where two places' boxes overlap, a spare that one part took counts only at that place,
# and a free one at both.
proc place_box {prefix} {
  set block [ord::get_db_block]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set box {}
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc spare_kind {inst} {
  return [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
}

puts [format "%-12s %-12s %5s %5s %s" place kind taken held ""]
set short 0
foreach {place prefix} [list "counters 0" "g_counters\\\[0\\\].u_counters." "counters 1" "g_counters\\\[1\\\].u_counters." \
    "counters 2" "g_counters\\\[2\\\].u_counters." "counters 3" "g_counters\\\[3\\\].u_counters." \
    dispatch u_core_dispatch. "ring node" u_ring_node.] {
  lassign [place_box $prefix] x0 y0 x1 y1
  set taken [dict create]
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} continue
    set owner [expr {[dict exists $spare_place $name] ? [dict get $spare_place $name] : ""}]
    if {$owner eq $place} {
      dict incr taken [spare_kind $inst]
    }
    if {$owner ne "" && $owner ne $place} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    dict incr held [spare_kind $inst]
  }
  foreach kind [lsort [dict keys $taken]] {
    set count [dict get $taken $kind]
    set available [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
    if {2 * $count > $available} {
      incr short
    }
    puts [format "%-12s %-12s %5d %5d %s" $place $kind $count $available [expr {2 * $count > $available ? "short of twice" : ""}]]
  }
}
set repeaters [dict create]
dict for {name owner} $spare_place {
  if {$owner eq "repeaters"} {
    dict incr repeaters [spare_kind [[ord::get_db_block] findInst $name]]
  }
}
dict for {kind count} $repeaters {
  puts [format "%-12s %-12s %5d" repeaters $kind $count]
}
puts "eco-1 spares: $short kinds short of twice at their place"
