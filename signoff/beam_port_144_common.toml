# Beam port sign-off settings, 144 MHz derivative

# The committed SDCs at the derivative's period, with its crossbar shares of 1.2 ns in
# and 1.0 ns out
[[mode]]
name = "func"
sdc = ["constraints/beam_port_func.sdc"]
vars = { switch_period = "6.944", xbar_in_budget = "1.2", xbar_out_budget = "1.0" }

[[mode]]
name = "shift"
sdc = ["constraints/beam_port_shift.sdc"]
vars = { switch_period = "6.944", xbar_in_budget = "1.2", xbar_out_budget = "1.0" }

# Ingress and egress buffers, two macros each
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Pointer RAM
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Port drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# Modem ports take the chip budgets plus 0.5 ns for the top's port buffers and wires. In shift
# mode every port keeps its functional budget.
[[timing.port]]
name = "dmd_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mod_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Budgets below that follow the switch clock are written for the derivative's period of
# 6.944 ns, as the SDC derives them from switch_period.

# Scan ports are timed like the spine ports, because the last flop of a chain also drives
# its scan_out pin in func mode.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.2, 5.744]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.2, 5.744]

# Ports to the spine keep 1.2 ns from an input pin to setup and 1.2 ns from the clock to an output pin,
# and the crossbar 1.2 ns in and 1.0 ns out. Their inputs change no earlier than 0.2 ns after
# the mean clock arrival and their outputs take at least 0.2 ns to the top's registers, since
# the top pads both.
[[timing.port]]
name = "xbar_rx_*"
modes = ["func", "shift"]
input_ns = [0.2, 5.744]

[[timing.port]]
name = "xbar_tx_*"
modes = ["func", "shift"]
output_ns = [0.2, 5.944]

[[timing.port]]
name = "voq_*"
modes = ["func", "shift"]
output_ns = [0.2, 5.744]

[[timing.port]]
name = "grant_*"
modes = ["func", "shift"]
input_ns = [0.2, 5.744]

[[timing.port]]
name = "slot_sync"
modes = ["func", "shift"]
input_ns = [0.2, 5.744]

[[timing.port]]
name = "egress_xoff*"
modes = ["func", "shift"]
output_ns = [0.2, 5.744]

[[timing.port]]
name = "bod_*"
modes = ["func", "shift"]
output_ns = [0.2, 5.744]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.2, 5.744]

[[timing.port]]
name = "csr_*"
modes = ["func", "shift"]
input_ns = [0.2, 5.744]
output_ns = [0.2, 5.744]

# The switch reset has no register at the pin and gets half the period for its tree.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.472]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after global placement"

# Unread ports
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition's port list but nothing inside reads it: the partition has no reset synchronizer, and its clock gates are opened by scan_en"
