# Functional constraints with the transmit outputs left untimed
source [file join [file dirname [file normalize [info script]]] .. .. constraints psw_port_func.sdc]
unset_output_delay -clock [get_clocks pclk] [get_ports {tx_data[*] tx_datak[*]}]
