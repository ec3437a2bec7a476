// Credit crossbar: one register stage, placed in the slice of the route
// unit that reads it, holding every other port's credit status and the
// local sink's ready flag.
module psw_credit_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0][26:0]      arbiter_status,
  input  logic                  local_ready,

  output logic [3:0][3:0][26:0] route_status,
  output logic [3:0]            route_local_ready
);

  for (genvar route = 0; route < 4; route++) begin : g_route
    logic local_ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        local_ready_q <= 1'b0;
      end else begin
        local_ready_q <= local_ready;
      end
    end

    assign route_local_ready[route] = local_ready_q;

    for (genvar egress = 0; egress < 4; egress++) begin : g_egress
      if (egress != route) begin : g_copy
        logic [26:0] status_q;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            status_q <= '0;
          end else begin
            status_q <= arbiter_status[egress];
          end
        end

        assign route_status[route][egress] = status_q;
      end else begin : g_own
        // a port never routes to itself
        assign route_status[route][egress] = '0;
      end
    end
  end

endmodule
