# Top sign-off settings, 144 MHz derivative

# The committed SDCs at the derivative's period
[[mode]]
name = "func"
sdc = ["constraints/cell_switch_func.sdc"]
vars = { switch_period = "6.944" }

[[mode]]
name = "shift"
sdc = ["constraints/cell_switch_shift.sdc"]
vars = { switch_period = "6.944" }

# Buffers and pointer RAM inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Plan SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Port drivers and loads
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports have no budget of their own and take the demodulator's in func mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]

# In shift mode the tester gets half the cycle outside every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.switch_ack", "u_register_port.switch_up"]
reason = "request into clk, acknowledge and switch running flag into ctl_clk, each through a two-stage sync_bit"

# Register port data
[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_address", "u_register_port.hold_data", "u_register_port.switch_read_data"]
reason = "held access taken on clk after the synchronized request, read data taken on ctl_clk after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after global placement"

# Unread ports
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no register field lies above bit 9, so the register port holds reg_wdata[9:0] alone and the upper six bits of the 16-bit write data are never read"
