# core_clk at half its period, which the flat design can't meet
create_clock -name core_clk -period 4.0 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
