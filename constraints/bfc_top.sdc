# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set core_period [dict get {func 925.9 shift 10000.0} $mode]
if {$mode eq "func" && [info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period [dict get {func 4000.0 shift 10000.0} $mode] [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
# Sign-off holds scan_en per mode. The flow leaves it free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static within a mode: low for functional timing, high for shift.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ring_out_valid ring_out_data[*]}]

source /opt/signoff/sdc.tcl
# PORT REFERENCE
# Port budgets count from the register nearest the mean clock arrival. Sign-off times the top on its
# partitions' views, so that register is one of the top's own. Flat timing (scripts/flat_timing.tcl)
# sees the partitions' registers too: it reads this file once with ::port_reference_probe set, which
# stops here with an error that it expects, picks the top's own register nearest the mean of the top's
# own registers by the same rule, and reads the file again with that register's clock pin in
# ::port_reference_pins.
if {[info exists ::port_reference_probe]} {
  error "port reference probe: clocks defined"
}
if {[info exists ::port_reference_pins]} {
  set_propagated_clock [all_clocks]
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
  set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference_pins ring_clk]]]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# KEY INTERFACE, NORTH EDGE
set key_inputs [get_ports {key?_valid key?_data[*] key?_tag[*]}]
set_input_delay {*}$core -max 360 $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max 400 [get_ports key?_ready]
set_output_delay {*}$core -min 0 [get_ports key?_ready]

# RESULT INTERFACE, SOUTH EDGE
set result_outputs [get_ports {res?_valid res?_hit res?_spill res?_rule[*] res?_tag[*]}]
set_output_delay {*}$core -max 440 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# RING, WEST EDGE
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST, WEST EDGE
# Chain 11 belongs to the ring clock and every other chain to the core clock.
set_input_delay {*}$core -max 250 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# The scan inputs, too, are sampled only while shifting, and in func they keep nearly the whole period:
# a partition's view times its scan inputs whatever scan_en holds, and the east pipes' chain starts
# lie about 600 um from the west edge.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max [expr {$mode eq "shift" ? 250 : 10}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
# The scan outputs are sampled only while shifting. In func they keep nearly the whole period, since the
# east pipes' chain ends lie about 600 um from the west edge.
set core_scan_budget [expr {$mode eq "shift" ? 250 : 10}]
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max [expr {$mode eq "shift" ? 250 : 10}] [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max $core_scan_budget [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# ASYNCHRONOUS RESETS
# rst_n and rst_ring_n are asynchronous at the pins and enter a synchronizer in each domain.
set reset_inputs [get_ports {rst_n rst_ring_n}]
# Their delays count from the ideal clock edge, not from the registers' mean arrival: the bound below
# ignores clock latency, and counted from the mean it would leave rst_n about 290 ps for the 390 um from
# the south centre to the ring-side synchronizer (top08).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports rst_ring_n]
# The reset wires are bounded to one core period, so both domains see an edge within a cycle of each other.
# In func the bound follows the core period (CORE_PERIOD_PS); in shift it stays at A0's 925.9 ps.
set func_core_period [expr {$mode eq "func" ? $core_period : 925.9}]
set_max_delay $func_core_period -ignore_clock_latency -from $reset_inputs
# The synchronizers take a reset edge at any time, so the reset inputs have no hold check.
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# Every path between the two clocks belongs to the command or the response crossing. Each holds its
# data stable in a register and passes a toggle through a two-flop synchronizer.
# Ring to core is bounded to one core period, so the held command settles before the toggle is seen.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The command register and its toggle are sampled only after synchronization, so ring to core has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring is bounded to one core period, so the held response settles before the toggle is seen.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The response register and its toggle are sampled only after synchronization, so core to ring has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# REBUILD ENGINE CONSTANT OUTPUTS
# These outputs of the rebuild engine are tied low inside it (status codes never set bits 5:3, the
# response data never reaches bit 26, and the engine never sends RETIRE). Its timing model has no arc
# for them, so the registers that capture them would be unconstrained endpoints.
set_case_analysis 0 [get_pins {u_rebuild/rsp_data[26] u_rebuild/rsp_data[27] u_rebuild/rsp_data[28] u_rebuild/rsp_data[29] u_rebuild/rsp_data[30] u_rebuild/rsp_data[31] u_rebuild/rsp_status[3] u_rebuild/rsp_status[4] u_rebuild/rsp_status[5] u_rebuild/upd_op[3]}]

# TRANSITION LIMIT
# The partitions' views carry no transition limit on their pins, so a net into a partition had no
# limit at all and the first global route left 650 ps at a pipe's scan input (top05). The cells' own
# limit of 320 ps holds on every net of the top.
set_max_transition 320 [current_design]
