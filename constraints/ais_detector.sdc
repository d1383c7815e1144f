# The flow reads this file with scan_en and test_mode free, so that shift paths get
# hold repair. Sign-off reads it through func.sdc and shift.sdc, which set sdc_mode.
if { ![info exists sdc_mode] } {
  set sdc_mode flow
}
source /opt/signoff/sdc.tcl

# CLOCKS
if { $sdc_mode eq "shift" } {
  set core_period 50.0
  set cfg_period 50.0
} else {
  set core_period 12.5
  set cfg_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODE
if { $sdc_mode eq "func" } {
  # Functional mode: clock gates follow their enables and the reset synchronizers are in use
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset_sync drives the flops' resets
  set_case_analysis 0 [get_ports test_mode]
} elseif { $sdc_mode eq "shift" } {
  # Shift mode: every flop takes SCD and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the raw resets reach the flops so that the tester holds them inactive
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]
# Without a fanout limit, repair built the 12,900-load scan enable as a chain of 28 buffers
set_max_fanout 32 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they carry 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# INTAKE PORT (clk_core)
set core_arrival [at_mean_arrival clk_core]
set intake_inputs [get_ports {in_valid in_data[*] in_tag[*]}]
set_input_delay {*}$core_arrival -max 8.1 $intake_inputs
set_input_delay {*}$core_arrival -min 0.0 $intake_inputs
set_output_delay {*}$core_arrival -max 8.1 [get_ports in_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports in_ready]

# DESCRIPTOR PORT (clk_core)
set_input_delay {*}$core_arrival -max 5.0 [get_ports desc_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports desc_ready]
set_output_delay {*}$core_arrival -max 5.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {desc_valid desc_data[*]}]

# REGISTER PORT (clk_cfg)
set cfg_arrival [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_arrival -max 18.0 $register_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $register_inputs
set_output_delay {*}$cfg_arrival -max 18.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_arrival -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN PORTS
# Chains 0 to 7 shift on clk_core and chain 8 on clk_cfg, with half a period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max [expr { $core_period / 2 }] $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max [expr { $core_period / 2 }] $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_arrival -max [expr { $cfg_period / 2 }] [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_arrival -max [expr { $cfg_period / 2 }] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_arrival -min 0.0 [get_ports {scan_out[8]}]
if { $sdc_mode eq "flow" } {
  set_input_delay {*}$core_arrival -max [expr { $core_period / 2 }] [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_en test_mode}]
  # The tester changes scan_en and test_mode only between shift and capture, on the 20 MHz
  # shift clock, and sign-off holds them constant in each mode. The flow bounds their trees to
  # half a shift period, so that repair neither chases them at the core period nor lets them grow.
  set_max_delay 25.0 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# RESETS
# Both resets assert asynchronously and are released through reset_sync, so only the
# wire delay to the flops is bounded. In shift mode the bound covers the bypassed tree.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CROSSINGS
# The request and acknowledge levels pass through sync_2ff, and the address, data and
# read-data hold registers are stable while the level they follow is in flight. A bound
# of 10 ns keeps every crossing within one clk_core period.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
