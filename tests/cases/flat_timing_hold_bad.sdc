# A hold margin on core_clk far beyond what the layout gives
set_clock_uncertainty -hold 1.0 [get_clocks core_clk]
