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

# Every port in scan shift, against scan_clk. Outputs may change 0.7 ns before the mean
# arrival, since the top's clock distribution delays the partition's clock pins by at least
# 0.5 ns and the top's own budget holds its pins 1.0 ns past scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.7, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched by location after the first global placement, and each chain's output is gated by scan_mode"

# Inputs that the RTL leaves unread
[[allow]]
what = "unread_input"
names = ["rx_status"]
reason = "the four error codes all have rx_status[2] set and every other code is ignored, so bits 1 and 0 are not read"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "port_rst_n"]
reason = "asserted with no clock, released through the reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["link_up", "link_training"]
reason = "asynchronous from the MAC, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_write.committed_gray", "u_ingress_read.header_freed_gray", "u_ingress_read.block_freed_gray",
        "u_tx_path.u_egress_writer.commit_gray", "u_tx_path.u_replay_engine.release_tlp_gray",
        "u_tx_path.u_replay_engine.release_word_gray", "u_credit_cross.write_gray"]
reason = "Gray counts and ring indices, each moving by one step a clock, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_link_disable_q", "cfg_retrain_toggle", "u_link_ctrl.dl_up", "u_link_ctrl.session_up", "u_reset.core_idle"]
reason = "levels and toggles that stay still for many cycles of the capturing clock, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_credit_cross.ring"]
to = ["u_credit_cross.captured"]
reason = "a ring entry is captured only once its synchronized Gray index has moved past it, and stays still for eight pclk cycles after that"

[[crossing]]
scheme = "other"
from = ["u_ingress_write.stamp_non_posted", "u_ingress_write.stamp_completion"]
to = ["u_ingress_read.stamp_captured"]
reason = "a slot's stamp is written with its TLP and used only after the synchronized committed count shows that slot, so the capture taken while it could move is never used"

# Supply enters where the top's TopMetal2 straps, 60 um apart with VDD and VSS
# 30 um apart, cross the partition's TopMetal1 straps.
[power]
sources.VDD = [
  ["TopMetal1", 54.76, 20.0], ["TopMetal1", 130.36, 20.0], ["TopMetal1", 205.96, 20.0], ["TopMetal1", 281.56, 20.0],
  ["TopMetal1", 357.16, 20.0], ["TopMetal1", 432.76, 20.0], ["TopMetal1", 508.36, 20.0], ["TopMetal1", 583.96, 20.0],
  ["TopMetal1", 659.56, 20.0], ["TopMetal1", 735.16, 20.0], ["TopMetal1", 810.76, 20.0], ["TopMetal1", 886.36, 20.0],
  ["TopMetal1", 961.96, 20.0], ["TopMetal1", 1037.56, 20.0], ["TopMetal1", 1113.16, 20.0], ["TopMetal1", 1188.76, 20.0],
  ["TopMetal1", 54.76, 80.0], ["TopMetal1", 130.36, 80.0], ["TopMetal1", 205.96, 80.0], ["TopMetal1", 281.56, 80.0],
  ["TopMetal1", 357.16, 80.0], ["TopMetal1", 432.76, 80.0], ["TopMetal1", 508.36, 80.0], ["TopMetal1", 583.96, 80.0],
  ["TopMetal1", 659.56, 80.0], ["TopMetal1", 735.16, 80.0], ["TopMetal1", 810.76, 80.0], ["TopMetal1", 886.36, 80.0],
  ["TopMetal1", 961.96, 80.0], ["TopMetal1", 1037.56, 80.0], ["TopMetal1", 1113.16, 80.0], ["TopMetal1", 1188.76, 80.0],
  ["TopMetal1", 54.76, 140.0], ["TopMetal1", 130.36, 140.0], ["TopMetal1", 205.96, 140.0], ["TopMetal1", 281.56, 140.0],
  ["TopMetal1", 357.16, 140.0], ["TopMetal1", 432.76, 140.0], ["TopMetal1", 508.36, 140.0], ["TopMetal1", 583.96, 140.0],
  ["TopMetal1", 659.56, 140.0], ["TopMetal1", 735.16, 140.0], ["TopMetal1", 810.76, 140.0], ["TopMetal1", 886.36, 140.0],
  ["TopMetal1", 961.96, 140.0], ["TopMetal1", 1037.56, 140.0], ["TopMetal1", 1113.16, 140.0], ["TopMetal1", 1188.76, 140.0],
  ["TopMetal1", 54.76, 200.0], ["TopMetal1", 130.36, 200.0], ["TopMetal1", 205.96, 200.0], ["TopMetal1", 281.56, 200.0],
  ["TopMetal1", 357.16, 200.0], ["TopMetal1", 432.76, 200.0], ["TopMetal1", 508.36, 200.0], ["TopMetal1", 583.96, 200.0],
  ["TopMetal1", 659.56, 200.0], ["TopMetal1", 735.16, 200.0], ["TopMetal1", 810.76, 200.0], ["TopMetal1", 886.36, 200.0],
  ["TopMetal1", 961.96, 200.0], ["TopMetal1", 1037.56, 200.0], ["TopMetal1", 1113.16, 200.0], ["TopMetal1", 1188.76, 200.0],
  ["TopMetal1", 54.76, 260.0], ["TopMetal1", 130.36, 260.0], ["TopMetal1", 205.96, 260.0], ["TopMetal1", 281.56, 260.0],
  ["TopMetal1", 357.16, 260.0], ["TopMetal1", 432.76, 260.0], ["TopMetal1", 508.36, 260.0], ["TopMetal1", 583.96, 260.0],
  ["TopMetal1", 659.56, 260.0], ["TopMetal1", 735.16, 260.0], ["TopMetal1", 810.76, 260.0], ["TopMetal1", 886.36, 260.0],
  ["TopMetal1", 961.96, 260.0], ["TopMetal1", 1037.56, 260.0], ["TopMetal1", 1113.16, 260.0], ["TopMetal1", 1188.76, 260.0],
  ["TopMetal1", 54.76, 320.0], ["TopMetal1", 130.36, 320.0], ["TopMetal1", 205.96, 320.0], ["TopMetal1", 281.56, 320.0],
  ["TopMetal1", 357.16, 320.0], ["TopMetal1", 432.76, 320.0], ["TopMetal1", 508.36, 320.0], ["TopMetal1", 583.96, 320.0],
  ["TopMetal1", 659.56, 320.0], ["TopMetal1", 735.16, 320.0], ["TopMetal1", 810.76, 320.0], ["TopMetal1", 886.36, 320.0],
  ["TopMetal1", 961.96, 320.0], ["TopMetal1", 1037.56, 320.0], ["TopMetal1", 1113.16, 320.0], ["TopMetal1", 1188.76, 320.0],
  ["TopMetal1", 54.76, 380.0], ["TopMetal1", 130.36, 380.0], ["TopMetal1", 205.96, 380.0], ["TopMetal1", 281.56, 380.0],
  ["TopMetal1", 357.16, 380.0], ["TopMetal1", 432.76, 380.0], ["TopMetal1", 508.36, 380.0], ["TopMetal1", 583.96, 380.0],
  ["TopMetal1", 659.56, 380.0], ["TopMetal1", 735.16, 380.0], ["TopMetal1", 810.76, 380.0], ["TopMetal1", 886.36, 380.0],
  ["TopMetal1", 961.96, 380.0], ["TopMetal1", 1037.56, 380.0], ["TopMetal1", 1113.16, 380.0], ["TopMetal1", 1188.76, 380.0],
  ["TopMetal1", 54.76, 440.0], ["TopMetal1", 130.36, 440.0], ["TopMetal1", 205.96, 440.0], ["TopMetal1", 281.56, 440.0],
  ["TopMetal1", 357.16, 440.0], ["TopMetal1", 432.76, 440.0], ["TopMetal1", 508.36, 440.0], ["TopMetal1", 583.96, 440.0],
  ["TopMetal1", 659.56, 440.0], ["TopMetal1", 735.16, 440.0], ["TopMetal1", 810.76, 440.0], ["TopMetal1", 886.36, 440.0],
  ["TopMetal1", 961.96, 440.0], ["TopMetal1", 1037.56, 440.0], ["TopMetal1", 1113.16, 440.0], ["TopMetal1", 1188.76, 440.0],
  ["TopMetal1", 54.76, 500.0], ["TopMetal1", 130.36, 500.0], ["TopMetal1", 205.96, 500.0], ["TopMetal1", 281.56, 500.0],
  ["TopMetal1", 357.16, 500.0], ["TopMetal1", 432.76, 500.0], ["TopMetal1", 508.36, 500.0], ["TopMetal1", 583.96, 500.0],
  ["TopMetal1", 659.56, 500.0], ["TopMetal1", 735.16, 500.0], ["TopMetal1", 810.76, 500.0], ["TopMetal1", 886.36, 500.0],
  ["TopMetal1", 961.96, 500.0], ["TopMetal1", 1037.56, 500.0], ["TopMetal1", 1113.16, 500.0], ["TopMetal1", 1188.76, 500.0],
  ["TopMetal1", 54.76, 560.0], ["TopMetal1", 130.36, 560.0], ["TopMetal1", 205.96, 560.0], ["TopMetal1", 281.56, 560.0],
  ["TopMetal1", 357.16, 560.0], ["TopMetal1", 432.76, 560.0], ["TopMetal1", 508.36, 560.0], ["TopMetal1", 583.96, 560.0],
  ["TopMetal1", 659.56, 560.0], ["TopMetal1", 735.16, 560.0], ["TopMetal1", 810.76, 560.0], ["TopMetal1", 886.36, 560.0],
  ["TopMetal1", 961.96, 560.0], ["TopMetal1", 1037.56, 560.0], ["TopMetal1", 1113.16, 560.0], ["TopMetal1", 1188.76, 560.0],
  ["TopMetal1", 54.76, 620.0], ["TopMetal1", 130.36, 620.0], ["TopMetal1", 205.96, 620.0], ["TopMetal1", 281.56, 620.0],
  ["TopMetal1", 357.16, 620.0], ["TopMetal1", 432.76, 620.0], ["TopMetal1", 508.36, 620.0], ["TopMetal1", 583.96, 620.0],
  ["TopMetal1", 659.56, 620.0], ["TopMetal1", 735.16, 620.0], ["TopMetal1", 810.76, 620.0], ["TopMetal1", 886.36, 620.0],
  ["TopMetal1", 961.96, 620.0], ["TopMetal1", 1037.56, 620.0], ["TopMetal1", 1113.16, 620.0], ["TopMetal1", 1188.76, 620.0],
  ["TopMetal1", 54.76, 680.0], ["TopMetal1", 130.36, 680.0], ["TopMetal1", 205.96, 680.0], ["TopMetal1", 281.56, 680.0],
  ["TopMetal1", 357.16, 680.0], ["TopMetal1", 432.76, 680.0], ["TopMetal1", 508.36, 680.0], ["TopMetal1", 583.96, 680.0],
  ["TopMetal1", 659.56, 680.0], ["TopMetal1", 735.16, 680.0], ["TopMetal1", 810.76, 680.0], ["TopMetal1", 886.36, 680.0],
  ["TopMetal1", 961.96, 680.0], ["TopMetal1", 1037.56, 680.0], ["TopMetal1", 1113.16, 680.0], ["TopMetal1", 1188.76, 680.0],
  ["TopMetal1", 54.76, 740.0], ["TopMetal1", 130.36, 740.0], ["TopMetal1", 205.96, 740.0], ["TopMetal1", 281.56, 740.0],
  ["TopMetal1", 357.16, 740.0], ["TopMetal1", 432.76, 740.0], ["TopMetal1", 508.36, 740.0], ["TopMetal1", 583.96, 740.0],
  ["TopMetal1", 659.56, 740.0], ["TopMetal1", 735.16, 740.0], ["TopMetal1", 810.76, 740.0], ["TopMetal1", 886.36, 740.0],
  ["TopMetal1", 961.96, 740.0], ["TopMetal1", 1037.56, 740.0], ["TopMetal1", 1113.16, 740.0], ["TopMetal1", 1188.76, 740.0],
  ["TopMetal1", 54.76, 800.0], ["TopMetal1", 130.36, 800.0], ["TopMetal1", 205.96, 800.0], ["TopMetal1", 281.56, 800.0],
  ["TopMetal1", 357.16, 800.0], ["TopMetal1", 432.76, 800.0], ["TopMetal1", 508.36, 800.0], ["TopMetal1", 583.96, 800.0],
  ["TopMetal1", 659.56, 800.0], ["TopMetal1", 735.16, 800.0], ["TopMetal1", 810.76, 800.0], ["TopMetal1", 886.36, 800.0],
  ["TopMetal1", 961.96, 800.0], ["TopMetal1", 1037.56, 800.0], ["TopMetal1", 1113.16, 800.0], ["TopMetal1", 1188.76, 800.0],
  ["TopMetal1", 54.76, 860.0], ["TopMetal1", 130.36, 860.0], ["TopMetal1", 205.96, 860.0], ["TopMetal1", 281.56, 860.0],
  ["TopMetal1", 357.16, 860.0], ["TopMetal1", 432.76, 860.0], ["TopMetal1", 508.36, 860.0], ["TopMetal1", 583.96, 860.0],
  ["TopMetal1", 659.56, 860.0], ["TopMetal1", 735.16, 860.0], ["TopMetal1", 810.76, 860.0], ["TopMetal1", 886.36, 860.0],
  ["TopMetal1", 961.96, 860.0], ["TopMetal1", 1037.56, 860.0], ["TopMetal1", 1113.16, 860.0], ["TopMetal1", 1188.76, 860.0],
  ["TopMetal1", 54.76, 920.0], ["TopMetal1", 130.36, 920.0], ["TopMetal1", 205.96, 920.0], ["TopMetal1", 281.56, 920.0],
  ["TopMetal1", 357.16, 920.0], ["TopMetal1", 432.76, 920.0], ["TopMetal1", 508.36, 920.0], ["TopMetal1", 583.96, 920.0],
  ["TopMetal1", 659.56, 920.0], ["TopMetal1", 735.16, 920.0], ["TopMetal1", 810.76, 920.0], ["TopMetal1", 886.36, 920.0],
  ["TopMetal1", 961.96, 920.0], ["TopMetal1", 1037.56, 920.0], ["TopMetal1", 1113.16, 920.0], ["TopMetal1", 1188.76, 920.0],
  ["TopMetal1", 54.76, 980.0], ["TopMetal1", 130.36, 980.0], ["TopMetal1", 205.96, 980.0], ["TopMetal1", 281.56, 980.0],
  ["TopMetal1", 357.16, 980.0], ["TopMetal1", 432.76, 980.0], ["TopMetal1", 508.36, 980.0], ["TopMetal1", 583.96, 980.0],
  ["TopMetal1", 659.56, 980.0], ["TopMetal1", 735.16, 980.0], ["TopMetal1", 810.76, 980.0], ["TopMetal1", 886.36, 980.0],
  ["TopMetal1", 961.96, 980.0], ["TopMetal1", 1037.56, 980.0], ["TopMetal1", 1113.16, 980.0], ["TopMetal1", 1188.76, 980.0],
  ["TopMetal1", 54.76, 1040.0], ["TopMetal1", 130.36, 1040.0], ["TopMetal1", 205.96, 1040.0], ["TopMetal1", 281.56, 1040.0],
  ["TopMetal1", 357.16, 1040.0], ["TopMetal1", 432.76, 1040.0], ["TopMetal1", 508.36, 1040.0], ["TopMetal1", 583.96, 1040.0],
  ["TopMetal1", 659.56, 1040.0], ["TopMetal1", 735.16, 1040.0], ["TopMetal1", 810.76, 1040.0], ["TopMetal1", 886.36, 1040.0],
  ["TopMetal1", 961.96, 1040.0], ["TopMetal1", 1037.56, 1040.0], ["TopMetal1", 1113.16, 1040.0], ["TopMetal1", 1188.76, 1040.0],
  ["TopMetal1", 54.76, 1100.0], ["TopMetal1", 130.36, 1100.0], ["TopMetal1", 205.96, 1100.0], ["TopMetal1", 281.56, 1100.0],
  ["TopMetal1", 357.16, 1100.0], ["TopMetal1", 432.76, 1100.0], ["TopMetal1", 508.36, 1100.0], ["TopMetal1", 583.96, 1100.0],
  ["TopMetal1", 659.56, 1100.0], ["TopMetal1", 735.16, 1100.0], ["TopMetal1", 810.76, 1100.0], ["TopMetal1", 886.36, 1100.0],
  ["TopMetal1", 961.96, 1100.0], ["TopMetal1", 1037.56, 1100.0], ["TopMetal1", 1113.16, 1100.0], ["TopMetal1", 1188.76, 1100.0],
  ["TopMetal1", 54.76, 1160.0], ["TopMetal1", 130.36, 1160.0], ["TopMetal1", 205.96, 1160.0], ["TopMetal1", 281.56, 1160.0],
  ["TopMetal1", 357.16, 1160.0], ["TopMetal1", 432.76, 1160.0], ["TopMetal1", 508.36, 1160.0], ["TopMetal1", 583.96, 1160.0],
  ["TopMetal1", 659.56, 1160.0], ["TopMetal1", 735.16, 1160.0], ["TopMetal1", 810.76, 1160.0], ["TopMetal1", 886.36, 1160.0],
  ["TopMetal1", 961.96, 1160.0], ["TopMetal1", 1037.56, 1160.0], ["TopMetal1", 1113.16, 1160.0], ["TopMetal1", 1188.76, 1160.0],
  ["TopMetal1", 54.76, 1220.0], ["TopMetal1", 130.36, 1220.0], ["TopMetal1", 205.96, 1220.0], ["TopMetal1", 281.56, 1220.0],
  ["TopMetal1", 357.16, 1220.0], ["TopMetal1", 432.76, 1220.0], ["TopMetal1", 508.36, 1220.0], ["TopMetal1", 583.96, 1220.0],
  ["TopMetal1", 659.56, 1220.0], ["TopMetal1", 735.16, 1220.0], ["TopMetal1", 810.76, 1220.0], ["TopMetal1", 886.36, 1220.0],
  ["TopMetal1", 961.96, 1220.0], ["TopMetal1", 1037.56, 1220.0], ["TopMetal1", 1113.16, 1220.0], ["TopMetal1", 1188.76, 1220.0],
]
sources.VSS = [
  ["TopMetal1", 16.96, 50.0], ["TopMetal1", 92.56, 50.0], ["TopMetal1", 168.16, 50.0], ["TopMetal1", 243.76, 50.0],
  ["TopMetal1", 319.36, 50.0], ["TopMetal1", 394.96, 50.0], ["TopMetal1", 470.56, 50.0], ["TopMetal1", 546.16, 50.0],
  ["TopMetal1", 621.76, 50.0], ["TopMetal1", 697.36, 50.0], ["TopMetal1", 772.96, 50.0], ["TopMetal1", 848.56, 50.0],
  ["TopMetal1", 924.16, 50.0], ["TopMetal1", 999.76, 50.0], ["TopMetal1", 1075.36, 50.0], ["TopMetal1", 1150.96, 50.0],
  ["TopMetal1", 1226.56, 50.0], ["TopMetal1", 16.96, 110.0], ["TopMetal1", 92.56, 110.0], ["TopMetal1", 168.16, 110.0],
  ["TopMetal1", 243.76, 110.0], ["TopMetal1", 319.36, 110.0], ["TopMetal1", 394.96, 110.0], ["TopMetal1", 470.56, 110.0],
  ["TopMetal1", 546.16, 110.0], ["TopMetal1", 621.76, 110.0], ["TopMetal1", 697.36, 110.0], ["TopMetal1", 772.96, 110.0],
  ["TopMetal1", 848.56, 110.0], ["TopMetal1", 924.16, 110.0], ["TopMetal1", 999.76, 110.0], ["TopMetal1", 1075.36, 110.0],
  ["TopMetal1", 1150.96, 110.0], ["TopMetal1", 1226.56, 110.0], ["TopMetal1", 16.96, 170.0], ["TopMetal1", 92.56, 170.0],
  ["TopMetal1", 168.16, 170.0], ["TopMetal1", 243.76, 170.0], ["TopMetal1", 319.36, 170.0], ["TopMetal1", 394.96, 170.0],
  ["TopMetal1", 470.56, 170.0], ["TopMetal1", 546.16, 170.0], ["TopMetal1", 621.76, 170.0], ["TopMetal1", 697.36, 170.0],
  ["TopMetal1", 772.96, 170.0], ["TopMetal1", 848.56, 170.0], ["TopMetal1", 924.16, 170.0], ["TopMetal1", 999.76, 170.0],
  ["TopMetal1", 1075.36, 170.0], ["TopMetal1", 1150.96, 170.0], ["TopMetal1", 1226.56, 170.0], ["TopMetal1", 16.96, 230.0],
  ["TopMetal1", 92.56, 230.0], ["TopMetal1", 168.16, 230.0], ["TopMetal1", 243.76, 230.0], ["TopMetal1", 319.36, 230.0],
  ["TopMetal1", 394.96, 230.0], ["TopMetal1", 470.56, 230.0], ["TopMetal1", 546.16, 230.0], ["TopMetal1", 621.76, 230.0],
  ["TopMetal1", 697.36, 230.0], ["TopMetal1", 772.96, 230.0], ["TopMetal1", 848.56, 230.0], ["TopMetal1", 924.16, 230.0],
  ["TopMetal1", 999.76, 230.0], ["TopMetal1", 1075.36, 230.0], ["TopMetal1", 1150.96, 230.0], ["TopMetal1", 1226.56, 230.0],
  ["TopMetal1", 16.96, 290.0], ["TopMetal1", 92.56, 290.0], ["TopMetal1", 168.16, 290.0], ["TopMetal1", 243.76, 290.0],
  ["TopMetal1", 319.36, 290.0], ["TopMetal1", 394.96, 290.0], ["TopMetal1", 470.56, 290.0], ["TopMetal1", 546.16, 290.0],
  ["TopMetal1", 621.76, 290.0], ["TopMetal1", 697.36, 290.0], ["TopMetal1", 772.96, 290.0], ["TopMetal1", 848.56, 290.0],
  ["TopMetal1", 924.16, 290.0], ["TopMetal1", 999.76, 290.0], ["TopMetal1", 1075.36, 290.0], ["TopMetal1", 1150.96, 290.0],
  ["TopMetal1", 1226.56, 290.0], ["TopMetal1", 16.96, 350.0], ["TopMetal1", 92.56, 350.0], ["TopMetal1", 168.16, 350.0],
  ["TopMetal1", 243.76, 350.0], ["TopMetal1", 319.36, 350.0], ["TopMetal1", 394.96, 350.0], ["TopMetal1", 470.56, 350.0],
  ["TopMetal1", 546.16, 350.0], ["TopMetal1", 621.76, 350.0], ["TopMetal1", 697.36, 350.0], ["TopMetal1", 772.96, 350.0],
  ["TopMetal1", 848.56, 350.0], ["TopMetal1", 924.16, 350.0], ["TopMetal1", 999.76, 350.0], ["TopMetal1", 1075.36, 350.0],
  ["TopMetal1", 1150.96, 350.0], ["TopMetal1", 1226.56, 350.0], ["TopMetal1", 16.96, 410.0], ["TopMetal1", 92.56, 410.0],
  ["TopMetal1", 168.16, 410.0], ["TopMetal1", 243.76, 410.0], ["TopMetal1", 319.36, 410.0], ["TopMetal1", 394.96, 410.0],
  ["TopMetal1", 470.56, 410.0], ["TopMetal1", 546.16, 410.0], ["TopMetal1", 621.76, 410.0], ["TopMetal1", 697.36, 410.0],
  ["TopMetal1", 772.96, 410.0], ["TopMetal1", 848.56, 410.0], ["TopMetal1", 924.16, 410.0], ["TopMetal1", 999.76, 410.0],
  ["TopMetal1", 1075.36, 410.0], ["TopMetal1", 1150.96, 410.0], ["TopMetal1", 1226.56, 410.0], ["TopMetal1", 16.96, 470.0],
  ["TopMetal1", 92.56, 470.0], ["TopMetal1", 168.16, 470.0], ["TopMetal1", 243.76, 470.0], ["TopMetal1", 319.36, 470.0],
  ["TopMetal1", 394.96, 470.0], ["TopMetal1", 470.56, 470.0], ["TopMetal1", 546.16, 470.0], ["TopMetal1", 621.76, 470.0],
  ["TopMetal1", 697.36, 470.0], ["TopMetal1", 772.96, 470.0], ["TopMetal1", 848.56, 470.0], ["TopMetal1", 924.16, 470.0],
  ["TopMetal1", 999.76, 470.0], ["TopMetal1", 1075.36, 470.0], ["TopMetal1", 1150.96, 470.0], ["TopMetal1", 1226.56, 470.0],
  ["TopMetal1", 16.96, 530.0], ["TopMetal1", 92.56, 530.0], ["TopMetal1", 168.16, 530.0], ["TopMetal1", 243.76, 530.0],
  ["TopMetal1", 319.36, 530.0], ["TopMetal1", 394.96, 530.0], ["TopMetal1", 470.56, 530.0], ["TopMetal1", 546.16, 530.0],
  ["TopMetal1", 621.76, 530.0], ["TopMetal1", 697.36, 530.0], ["TopMetal1", 772.96, 530.0], ["TopMetal1", 848.56, 530.0],
  ["TopMetal1", 924.16, 530.0], ["TopMetal1", 999.76, 530.0], ["TopMetal1", 1075.36, 530.0], ["TopMetal1", 1150.96, 530.0],
  ["TopMetal1", 1226.56, 530.0], ["TopMetal1", 16.96, 590.0], ["TopMetal1", 92.56, 590.0], ["TopMetal1", 168.16, 590.0],
  ["TopMetal1", 243.76, 590.0], ["TopMetal1", 319.36, 590.0], ["TopMetal1", 394.96, 590.0], ["TopMetal1", 470.56, 590.0],
  ["TopMetal1", 546.16, 590.0], ["TopMetal1", 621.76, 590.0], ["TopMetal1", 697.36, 590.0], ["TopMetal1", 772.96, 590.0],
  ["TopMetal1", 848.56, 590.0], ["TopMetal1", 924.16, 590.0], ["TopMetal1", 999.76, 590.0], ["TopMetal1", 1075.36, 590.0],
  ["TopMetal1", 1150.96, 590.0], ["TopMetal1", 1226.56, 590.0], ["TopMetal1", 16.96, 650.0], ["TopMetal1", 92.56, 650.0],
  ["TopMetal1", 168.16, 650.0], ["TopMetal1", 243.76, 650.0], ["TopMetal1", 319.36, 650.0], ["TopMetal1", 394.96, 650.0],
  ["TopMetal1", 470.56, 650.0], ["TopMetal1", 546.16, 650.0], ["TopMetal1", 621.76, 650.0], ["TopMetal1", 697.36, 650.0],
  ["TopMetal1", 772.96, 650.0], ["TopMetal1", 848.56, 650.0], ["TopMetal1", 924.16, 650.0], ["TopMetal1", 999.76, 650.0],
  ["TopMetal1", 1075.36, 650.0], ["TopMetal1", 1150.96, 650.0], ["TopMetal1", 1226.56, 650.0], ["TopMetal1", 16.96, 710.0],
  ["TopMetal1", 92.56, 710.0], ["TopMetal1", 168.16, 710.0], ["TopMetal1", 243.76, 710.0], ["TopMetal1", 319.36, 710.0],
  ["TopMetal1", 394.96, 710.0], ["TopMetal1", 470.56, 710.0], ["TopMetal1", 546.16, 710.0], ["TopMetal1", 621.76, 710.0],
  ["TopMetal1", 697.36, 710.0], ["TopMetal1", 772.96, 710.0], ["TopMetal1", 848.56, 710.0], ["TopMetal1", 924.16, 710.0],
  ["TopMetal1", 999.76, 710.0], ["TopMetal1", 1075.36, 710.0], ["TopMetal1", 1150.96, 710.0], ["TopMetal1", 1226.56, 710.0],
  ["TopMetal1", 16.96, 770.0], ["TopMetal1", 92.56, 770.0], ["TopMetal1", 168.16, 770.0], ["TopMetal1", 243.76, 770.0],
  ["TopMetal1", 319.36, 770.0], ["TopMetal1", 394.96, 770.0], ["TopMetal1", 470.56, 770.0], ["TopMetal1", 546.16, 770.0],
  ["TopMetal1", 621.76, 770.0], ["TopMetal1", 697.36, 770.0], ["TopMetal1", 772.96, 770.0], ["TopMetal1", 848.56, 770.0],
  ["TopMetal1", 924.16, 770.0], ["TopMetal1", 999.76, 770.0], ["TopMetal1", 1075.36, 770.0], ["TopMetal1", 1150.96, 770.0],
  ["TopMetal1", 1226.56, 770.0], ["TopMetal1", 16.96, 830.0], ["TopMetal1", 92.56, 830.0], ["TopMetal1", 168.16, 830.0],
  ["TopMetal1", 243.76, 830.0], ["TopMetal1", 319.36, 830.0], ["TopMetal1", 394.96, 830.0], ["TopMetal1", 470.56, 830.0],
  ["TopMetal1", 546.16, 830.0], ["TopMetal1", 621.76, 830.0], ["TopMetal1", 697.36, 830.0], ["TopMetal1", 772.96, 830.0],
  ["TopMetal1", 848.56, 830.0], ["TopMetal1", 924.16, 830.0], ["TopMetal1", 999.76, 830.0], ["TopMetal1", 1075.36, 830.0],
  ["TopMetal1", 1150.96, 830.0], ["TopMetal1", 1226.56, 830.0], ["TopMetal1", 16.96, 890.0], ["TopMetal1", 92.56, 890.0],
  ["TopMetal1", 168.16, 890.0], ["TopMetal1", 243.76, 890.0], ["TopMetal1", 319.36, 890.0], ["TopMetal1", 394.96, 890.0],
  ["TopMetal1", 470.56, 890.0], ["TopMetal1", 546.16, 890.0], ["TopMetal1", 621.76, 890.0], ["TopMetal1", 697.36, 890.0],
  ["TopMetal1", 772.96, 890.0], ["TopMetal1", 848.56, 890.0], ["TopMetal1", 924.16, 890.0], ["TopMetal1", 999.76, 890.0],
  ["TopMetal1", 1075.36, 890.0], ["TopMetal1", 1150.96, 890.0], ["TopMetal1", 1226.56, 890.0], ["TopMetal1", 16.96, 950.0],
  ["TopMetal1", 92.56, 950.0], ["TopMetal1", 168.16, 950.0], ["TopMetal1", 243.76, 950.0], ["TopMetal1", 319.36, 950.0],
  ["TopMetal1", 394.96, 950.0], ["TopMetal1", 470.56, 950.0], ["TopMetal1", 546.16, 950.0], ["TopMetal1", 621.76, 950.0],
  ["TopMetal1", 697.36, 950.0], ["TopMetal1", 772.96, 950.0], ["TopMetal1", 848.56, 950.0], ["TopMetal1", 924.16, 950.0],
  ["TopMetal1", 999.76, 950.0], ["TopMetal1", 1075.36, 950.0], ["TopMetal1", 1150.96, 950.0], ["TopMetal1", 1226.56, 950.0],
  ["TopMetal1", 16.96, 1010.0], ["TopMetal1", 92.56, 1010.0], ["TopMetal1", 168.16, 1010.0], ["TopMetal1", 243.76, 1010.0],
  ["TopMetal1", 319.36, 1010.0], ["TopMetal1", 394.96, 1010.0], ["TopMetal1", 470.56, 1010.0], ["TopMetal1", 546.16, 1010.0],
  ["TopMetal1", 621.76, 1010.0], ["TopMetal1", 697.36, 1010.0], ["TopMetal1", 772.96, 1010.0], ["TopMetal1", 848.56, 1010.0],
  ["TopMetal1", 924.16, 1010.0], ["TopMetal1", 999.76, 1010.0], ["TopMetal1", 1075.36, 1010.0], ["TopMetal1", 1150.96, 1010.0],
  ["TopMetal1", 1226.56, 1010.0], ["TopMetal1", 16.96, 1070.0], ["TopMetal1", 92.56, 1070.0], ["TopMetal1", 168.16, 1070.0],
  ["TopMetal1", 243.76, 1070.0], ["TopMetal1", 319.36, 1070.0], ["TopMetal1", 394.96, 1070.0], ["TopMetal1", 470.56, 1070.0],
  ["TopMetal1", 546.16, 1070.0], ["TopMetal1", 621.76, 1070.0], ["TopMetal1", 697.36, 1070.0], ["TopMetal1", 772.96, 1070.0],
  ["TopMetal1", 848.56, 1070.0], ["TopMetal1", 924.16, 1070.0], ["TopMetal1", 999.76, 1070.0], ["TopMetal1", 1075.36, 1070.0],
  ["TopMetal1", 1150.96, 1070.0], ["TopMetal1", 1226.56, 1070.0], ["TopMetal1", 16.96, 1130.0], ["TopMetal1", 92.56, 1130.0],
  ["TopMetal1", 168.16, 1130.0], ["TopMetal1", 243.76, 1130.0], ["TopMetal1", 319.36, 1130.0], ["TopMetal1", 394.96, 1130.0],
  ["TopMetal1", 470.56, 1130.0], ["TopMetal1", 546.16, 1130.0], ["TopMetal1", 621.76, 1130.0], ["TopMetal1", 697.36, 1130.0],
  ["TopMetal1", 772.96, 1130.0], ["TopMetal1", 848.56, 1130.0], ["TopMetal1", 924.16, 1130.0], ["TopMetal1", 999.76, 1130.0],
  ["TopMetal1", 1075.36, 1130.0], ["TopMetal1", 1150.96, 1130.0], ["TopMetal1", 1226.56, 1130.0], ["TopMetal1", 16.96, 1190.0],
  ["TopMetal1", 92.56, 1190.0], ["TopMetal1", 168.16, 1190.0], ["TopMetal1", 243.76, 1190.0], ["TopMetal1", 319.36, 1190.0],
  ["TopMetal1", 394.96, 1190.0], ["TopMetal1", 470.56, 1190.0], ["TopMetal1", 546.16, 1190.0], ["TopMetal1", 621.76, 1190.0],
  ["TopMetal1", 697.36, 1190.0], ["TopMetal1", 772.96, 1190.0], ["TopMetal1", 848.56, 1190.0], ["TopMetal1", 924.16, 1190.0],
  ["TopMetal1", 999.76, 1190.0], ["TopMetal1", 1075.36, 1190.0], ["TopMetal1", 1150.96, 1190.0], ["TopMetal1", 1226.56, 1190.0],
  ["TopMetal1", 16.96, 1250.0], ["TopMetal1", 92.56, 1250.0], ["TopMetal1", 168.16, 1250.0], ["TopMetal1", 243.76, 1250.0],
  ["TopMetal1", 319.36, 1250.0], ["TopMetal1", 394.96, 1250.0], ["TopMetal1", 470.56, 1250.0], ["TopMetal1", 546.16, 1250.0],
  ["TopMetal1", 621.76, 1250.0], ["TopMetal1", 697.36, 1250.0], ["TopMetal1", 772.96, 1250.0], ["TopMetal1", 848.56, 1250.0],
  ["TopMetal1", 924.16, 1250.0], ["TopMetal1", 999.76, 1250.0], ["TopMetal1", 1075.36, 1250.0], ["TopMetal1", 1150.96, 1250.0],
  ["TopMetal1", 1226.56, 1250.0],
]
