# Cell switch, scan shift mode

# Speed grade
# Every budget below follows from the switch clock's period. Release 2.0 is timed at
# 128 MHz, and a hand-off SDC of the 115.2 MHz grade sets switch_period to 8.68 first.
if {![info exists switch_period]} {
  set switch_period 7.8125
}

# Shift clocks on both clock pins
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]

# Uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctl_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The chains shift with test mode on, so every scan flop takes its scan input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets
# The tester holds both resets released while it shifts, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ctl_rst_n]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set switch_clock [at_mean_arrival clk]
set controller_clock [at_mean_arrival ctl_clk]

# Ports on the switch clock, with half the shift cycle outside
set switch_in [get_ports {dmd*_data[*] dmd*_first dmd*_valid mod*_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set switch_out [get_ports {dmd*_ready mod*_data[*] mod*_first mod*_valid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$switch_clock -max 20.0 $switch_in
set_input_delay {*}$switch_clock -min 0.0 $switch_in
set_output_delay {*}$switch_clock -max 20.0 $switch_out
set_output_delay {*}$switch_clock -min 0.0 $switch_out

# Ports on the controller clock, with half the shift cycle outside
set controller_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[19]}]
set controller_out [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set_input_delay {*}$controller_clock -max 20.0 $controller_in
set_input_delay {*}$controller_clock -min 0.0 $controller_in
set_output_delay {*}$controller_clock -max 20.0 $controller_out
set_output_delay {*}$controller_clock -min 0.0 $controller_out

# Register port crossings
# clk and ctl_clk come from separate tester pins. Each path between them ends on a synchronizer
# or on a held register that the synchronized handshake qualifies, so it keeps the functional
# bound of one switch clock period and no hold check, and no other path between the clocks is cut.
set request [get_cells {u_register_port.request*}]
set request_sync [get_pins {u_register_port.u_request_sync.stage1*/D}]
set held_access [get_cells {u_register_port.hold_write* u_register_port.hold_address* u_register_port.hold_data*}]
set access [get_pins {u_register_port.access_write*/D u_register_port.access_address*/D u_register_port.access_data*/D}]
set acknowledge [get_cells {u_register_port.switch_ack*}]
set acknowledge_sync [get_pins {u_register_port.u_ack_sync.stage1*/D}]
set switch_up [get_cells {u_register_port.switch_up*}]
set switch_up_sync [get_pins {u_register_port.u_switch_up_sync.stage1*/D}]
set switch_read_data [get_cells {u_register_port.switch_read_data*}]
set read_data [get_pins {u_register_port.reg_rdata*/D}]

# Request into its synchronizer on clk
set_max_delay $switch_period -ignore_clock_latency -from $request -to $request_sync
# The synchronizer resolves the request's arrival, so hold does not apply.
set_false_path -hold -from $request -to $request_sync

# Held write flag, address and data, taken on clk two edges after the synchronized request
set_max_delay $switch_period -ignore_clock_latency -from $held_access -to $access
# The held values stay still from the request to the acknowledge, so hold does not apply.
set_false_path -hold -from $held_access -to $access

# Acknowledge into its synchronizer on ctl_clk
set_max_delay $switch_period -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# The synchronizer resolves the acknowledge's arrival, so hold does not apply.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Switch running flag into its synchronizer on ctl_clk
set_max_delay $switch_period -ignore_clock_latency -from $switch_up -to $switch_up_sync
# The synchronizer resolves the flag's arrival, so hold does not apply.
set_false_path -hold -from $switch_up -to $switch_up_sync

# Read data, taken on ctl_clk after the synchronized acknowledge
set_max_delay $switch_period -ignore_clock_latency -from $switch_read_data -to $read_data
# switch_read_data changes only at the end of an access, two ctl_clk periods or more before the
# edge that loads reg_rdata, and the next access ends two ctl_clk periods or more after it, also
# when a switch reset falls between them, so hold does not apply.
set_false_path -hold -from $switch_read_data -to $read_data
