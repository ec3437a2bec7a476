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

[[mode]]
name = "func"
sdc = ["constraints/redbud_psw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redbud_psw_shift.sdc"]
