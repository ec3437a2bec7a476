# Routed top with its first clock gate moved off its registers, for measure_top_clock_gates
source [file join [file dirname [file normalize [info script]]] measure_clock_gates_bad.tcl]
