// Reset synchronizer: asynchronous assert, release after two clock edges.
// In scan mode the raw reset pin passes straight through, so shifting a
// chain through these flops never resets the domain behind them.
module psw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
