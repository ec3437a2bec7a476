// Credit crossbar: two register stages. Each arbiter's status is registered
// in its own slice, next to the logic that forms it, and then copied once
// more in the slice of every route unit that reads it, so only register to
// register wires cross the band. The local sink's ready flag takes the
// second stage alone.
module psw_credit_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0][26:0]      arbiter_status,
  input  logic                  local_ready,

  output logic [3:0][3:0][26:0] route_status,
  output logic [3:0]            route_local_ready
);

  // Status sent from each arbiter's slice
  logic [3:0][26:0] sent_status;

  for (genvar source = 0; source < 4; source++) begin : g_source
    logic [26:0] sent_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent_q <= '0;
      end else begin
        sent_q <= arbiter_status[source];
      end
    end

    assign sent_status[source] = sent_q;
  end

  // Copies at each route unit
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
            status_q <= sent_status[egress];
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
