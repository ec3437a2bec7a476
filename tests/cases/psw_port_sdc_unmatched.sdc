# Functional constraints with one exception on a pin that does not exist
source [file join [file dirname [file normalize [info script]]] .. .. constraints psw_port_func.sdc]
set_false_path -to [get_pins u_missing_block/state_reg/D]
