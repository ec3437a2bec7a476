// Latch-based clock gate with a test enable, the library's integrated cell
module psw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The enable is latched while clk is low, so gated_clk never glitches.
  // test_enable opens the gate in scan shift so that every flop shifts.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
