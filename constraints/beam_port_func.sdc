# Beam port, functional mode

# Speed grade
# Every budget below follows from the switch clock's period. Release 2.0 is timed at
# 128 MHz, and a hand-off SDC of the 115.2 MHz grade sets switch_period to 8.68 first.
if {![info exists switch_period]} {
  set switch_period 7.8125
}

# Switch clock
create_clock -name clk -period $switch_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Test mode is off in this mode, so the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Scan shift is off in this mode, so every scan flop takes its functional input. The layout
  # flow sets scan_en_free to leave the pin free, so that the shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set switch_clock [at_mean_arrival clk]

# Demodulator, chip budget plus 0.5 ns for the top's port buffers and wires
set demodulator_in [get_ports {dmd_data[*] dmd_first dmd_valid}]
set_input_delay {*}$switch_clock -max 4.0 $demodulator_in
set_input_delay {*}$switch_clock -min 0.0 $demodulator_in
set_output_delay {*}$switch_clock -max 4.0 [get_ports dmd_ready]
set_output_delay {*}$switch_clock -min 0.0 [get_ports dmd_ready]

# Modulator, chip budget plus 0.5 ns
set modulator_out [get_ports {mod_data[*] mod_first mod_valid}]
set_output_delay {*}$switch_clock -max 4.4 $modulator_out
set_output_delay {*}$switch_clock -min 0.0 $modulator_out
set_input_delay {*}$switch_clock -max 4.4 [get_ports mod_ready]
set_input_delay {*}$switch_clock -min 0.0 [get_ports mod_ready]

# Crossbar, planner, bandwidth requests, configuration and counters
# Each keeps 1.2 ns from the input pin to setup and 1.2 ns from the clock to the output pin.
# An input register takes 0.31 ns of setup, 0.26 ns of uncertainty and 0.11 ns of OCV on
# the 1.1 ns clock path, so at 1.0 ns a pin with one gate behind it kept 0.06 ns. The top
# has over 2 ns of setup slack on these paths flat.
# Inputs change no earlier than 0.2 ns after the mean arrival, and outputs take at least
# 0.2 ns from the pin to the top's registers. With 0.0 on both, hold repair put delay cells
# of up to 0.34 ns into the budgets, which left 8 ps of setup; the top pads its side from
# the partition's hold arcs instead.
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
set core_in_min 0.2
set core_out_min 0.2
set core_in [get_ports {
  grant_valid grant_queue[*] grant_bitmap[*] slot_sync
  cfg_enable cfg_low_threshold[*] cfg_egress_reserve[*]
  cfg_inject_single cfg_inject_double cfg_inject_bit[*]
  csr_addr[*] csr_we
}]
set core_out [get_ports {
  voq_valid[*] voq_bitmap[*] egress_xoff[*]
  bod_valid bod_slots[*] bod_beam[*] bod_class
  csr_rdata[*]
}]
set_input_delay {*}$switch_clock -max [expr {$switch_period - $core_in_budget}] $core_in
set_input_delay {*}$switch_clock -min $core_in_min $core_in
set_output_delay {*}$switch_clock -max [expr {$switch_period - $core_out_budget}] $core_out
set_output_delay {*}$switch_clock -min $core_out_min $core_out

# Crossbar
set xbar_in [get_ports {xbar_rx_data[*] xbar_rx_valid xbar_rx_first}]
set xbar_out [get_ports {xbar_tx_data[*] xbar_tx_valid xbar_tx_first}]
set_input_delay {*}$switch_clock -max [expr {$switch_period - $xbar_in_budget}] $xbar_in
set_input_delay {*}$switch_clock -min $core_in_min $xbar_in
set_output_delay {*}$switch_clock -max [expr {$switch_period - $xbar_out_budget}] $xbar_out
set_output_delay {*}$switch_clock -min $core_out_min $xbar_out

# Switch reset
# A top register drives it, and it meets the reset pin of every flop here without a register
# of its own, so its buffer tree gets half the period inside the partition.
set_input_delay {*}$switch_clock -max [expr {$switch_period / 2}] [get_ports rst_n]
set_input_delay {*}$switch_clock -min 0.0 [get_ports rst_n]

# Scan chains, timed like the core ports
set_input_delay {*}$switch_clock -max [expr {$switch_period - $core_in_budget}] [get_ports {scan_in[*]}]
set_input_delay {*}$switch_clock -min $core_in_min [get_ports {scan_in[*]}]
set_output_delay {*}$switch_clock -max [expr {$switch_period - $core_out_budget}] [get_ports {scan_out[*]}]
set_output_delay {*}$switch_clock -min $core_out_min [get_ports {scan_out[*]}]

# Scan enable, timed only where the layout flow leaves it free
# It reaches every scan flop and clock gate, so its tree gets half the period, as the reset's does.
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set_input_delay {*}$switch_clock -max [expr {$switch_period / 2}] [get_ports scan_en]
  set_input_delay {*}$switch_clock -min 0.0 [get_ports scan_en]
}
