# Redbud-PSW port partition, hardened once and placed four times
include = "signoff/psw_port.limits.toml"
design = "designs/psw_port.json"

[files]
synth = "build/psw_port/synth.v"
def = "build/psw_port/final.def"
gds = "build/psw_port/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/psw_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_port_shift.sdc"]

# Port budgets of the partition, derived from the top's budgets and its wiring
# (constraints/psw_port_func.sdc gives the derivation)

# PIPE receive, at the partition's pins, which see the chip's window through the strip buffers
[[timing.port]]
name = ["rx_data", "rx_datak", "rx_valid", "rx_status", "tx_ready"]
modes = ["func"]
input_ns = [0.6, 3.2]
against = "pin"
driver = "sg13g2_buf_4"

# PIPE transmit, 0.4 ns inside the chip's 3.6 ns for the top's buffers on pclk and on the pin
[[timing.port]]
name = ["tx_data", "tx_datak"]
modes = ["func"]
output_ns = [-0.3, 4.0]
against = "pin"
load_ff = 20.0

# Interfaces to the top, registered at both ends
[[timing.port]]
name = ["ig_*", "eg_*", "fc_*", "cfg_*"]
modes = ["func"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every port in scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [-1.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
