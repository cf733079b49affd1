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

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry a wider derate at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SCAN ENABLE
# Sign-off holds scan_en per mode. The flow leaves it free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static within a mode: low for functional timing, high for shift.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# KEY INTERFACE, NORTH EDGE
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$outside -max 430 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max 470 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# RESULT INTERFACE, SOUTH EDGE
set result_outputs [get_ports {res_valid res_hit res_spill res_rule[*] res_tag[*]}]
set_output_delay {*}$outside -max 510 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# UPDATE SPINE, SOUTH EDGE
set spine_inputs [get_ports {upd_valid upd_op[*] upd_rule[*] upd_index[*] upd_table[*] upd_addr[*] upd_word[*] upd_key[*] upd_flag}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 400 [get_ports upd_credit]
set_output_delay {*}$outside -min 0 [get_ports upd_credit]

# RESET AND TEST
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 250 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
