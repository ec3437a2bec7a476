# Redbud-PSW top level with its four port partitions
include = "signoff/redbud_psw.limits.toml"
design = "designs/redbud_psw.json"

[files]
synth = "build/redbud_psw/synth.v"
def = "build/redbud_psw/final.def"
gds = "build/redbud_psw/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "psw_port"
lef = "build/psw_port/views/psw_port.lef"
gds = "build/psw_port/final.gds"
lib = { slow = "build/psw_port/views/psw_port_slow.lib", typical = "build/psw_port/views/psw_port_typ.lib", fast = "build/psw_port/views/psw_port_fast.lib" }
# The partition's own whole run, whose drc, lvs and verdict this level takes
report = "build/signoff_psw_port/report.json"

# The kit's extra rules took over 27 minutes on the 8 mm2 top without finishing. A release
# of over 10,000 cells leaves them out, so every run of this level does too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/redbud_psw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redbud_psw_shift.sdc"]

# Scan, added after synthesis. The scan ports stand in the RTL with their outputs
# tied low, and each partition's chains pass the top from port to pin.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched by location after the first global placement, and each chain's output is gated by scan_mode"

# Crossings
# The top is one core_clk domain. Every other clock and asynchronous pin goes
# straight to a partition's pin, and the partition's own synchronizers, checked in
# its own run, take it there.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "asserted with no clock, released through the top's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["p*_rst_n", "p*_link_up", "p*_link_training"]
to = ["u_port*.port_rst_n", "u_port*.link_up", "u_port*.link_training"]
reason = "straight to the partition's pin, where its reset synchronizers and two-flop synchronizers take it"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_port*.core_rst_n"]
reason = "the top's synchronized core reset, which each partition synchronizes again in every one of its domains"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "a partition's chain input reaches only scan data pins, which scan_en at 0 leaves unselected in function"
