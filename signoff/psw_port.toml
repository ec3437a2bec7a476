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
