# Place of each clock gate of the routed top against its registers
source [file join [file dirname [file normalize [info script]]] measure_clock_gates.tcl]
