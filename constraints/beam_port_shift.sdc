# Beam port, scan shift mode

# Speed grade
# Every budget below follows from the switch clock's period. Release 2.0 is timed at
# 128 MHz, and a hand-off SDC of the 115.2 MHz grade sets switch_period to 8.68 first.
if {![info exists switch_period]} {
  set switch_period 7.8125
}

# Shift clock on the switch clock pin
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The chains shift with test mode on, so every scan flop takes its scan input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Switch reset
# The tester holds the reset released while it shifts, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports rst_n]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]

# Every port keeps its functional delay, so that no functional path is timed tighter here
# than in func mode.
set demodulator_in [get_ports {dmd_data[*] dmd_first dmd_valid}]
set_input_delay {*}$shift_clock -max 4.0 $demodulator_in
set_input_delay {*}$shift_clock -min 0.0 $demodulator_in
set_output_delay {*}$shift_clock -max 4.0 [get_ports dmd_ready]
set_output_delay {*}$shift_clock -min 0.0 [get_ports dmd_ready]

set modulator_out [get_ports {mod_data[*] mod_first mod_valid}]
set_output_delay {*}$shift_clock -max 4.4 $modulator_out
set_output_delay {*}$shift_clock -min 0.0 $modulator_out
set_input_delay {*}$shift_clock -max 4.4 [get_ports mod_ready]
set_input_delay {*}$shift_clock -min 0.0 [get_ports mod_ready]

set core_in_budget 1.2
set core_out_budget 1.2
# A faster grade takes a smaller share of the crossbar transfer on each side, and sets
# these first.
if {![info exists xbar_in_budget]} {
  set xbar_in_budget $core_in_budget
}
if {![info exists xbar_out_budget]} {
  set xbar_out_budget $core_out_budget
}
set core_in [get_ports {
  scan_in[*]
  grant_valid grant_queue[*] grant_bitmap[*] slot_sync
  cfg_enable cfg_low_threshold[*] cfg_egress_reserve[*]
  cfg_inject_single cfg_inject_double cfg_inject_bit[*]
  csr_addr[*] csr_we
}]
set core_out [get_ports {
  scan_out[*]
  voq_valid[*] voq_bitmap[*] egress_xoff[*]
  bod_valid bod_slots[*] bod_beam[*] bod_class
  csr_rdata[*]
}]
set_input_delay {*}$shift_clock -max [expr {$switch_period - $core_in_budget}] $core_in
set_input_delay {*}$shift_clock -min 0.2 $core_in
set_output_delay {*}$shift_clock -max [expr {$switch_period - $core_out_budget}] $core_out
set_output_delay {*}$shift_clock -min 0.2 $core_out

# Crossbar
set xbar_in [get_ports {xbar_rx_data[*] xbar_rx_valid xbar_rx_first}]
set xbar_out [get_ports {xbar_tx_data[*] xbar_tx_valid xbar_tx_first}]
set_input_delay {*}$shift_clock -max [expr {$switch_period - $xbar_in_budget}] $xbar_in
set_input_delay {*}$shift_clock -min 0.2 $xbar_in
set_output_delay {*}$shift_clock -max [expr {$switch_period - $xbar_out_budget}] $xbar_out
set_output_delay {*}$shift_clock -min 0.2 $xbar_out
