// Credit crossbar against its release 2.0 form: the local ready flags in the
// same cycle, every status copy exactly DELAY cycles behind
module credit_status_cosim;

  longint unsigned cycles = 200000;
  int unsigned     delay = 1;
  int unsigned     mismatches = 0;
  longint unsigned compared = 0;
  longint unsigned changed = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic [3:0][26:0]      arbiter_status;
  logic                  local_ready;
  logic [3:0][3:0][26:0] route_status;
  logic [3:0]            route_local_ready;
  logic [3:0][3:0][26:0] released_status;
  logic [3:0]            released_local_ready;

  psw_credit_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .arbiter_status   (arbiter_status),
    .local_ready      (local_ready),
    .route_status     (route_status),
    .route_local_ready(route_local_ready)
  );

  psw_credit_crossbar_released u_released (
    .clk              (clk),
    .rst_n            (rst_n),
    .arbiter_status   (arbiter_status),
    .local_ready      (local_ready),
    .route_status     (released_status),
    .route_local_ready(released_local_ready)
  );

  // Released copies of the last cycles, newest first
  logic [3:0][3:0][26:0] history [8];
  int unsigned since_reset;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) ;
    if ($value$plusargs("delay=%d", delay)) ;
    if (delay > 7) begin
      $display("COSIM FAIL: delay %0d beyond the history", delay);
      $finish;
    end
    arbiter_status = '0;
    local_ready = 1'b0;
    since_reset = 0;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;

    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);

      // Compare 1 ns after the edge
      #1;
      if (rst_n) begin
        if (route_local_ready !== released_local_ready) begin
          mismatches++;
          if (mismatches <= 10) $display("MISMATCH cycle %0d route_local_ready %b released %b", cycle, route_local_ready, released_local_ready);
        end
        if (since_reset > delay) begin
          compared++;
          if (route_status !== history[delay - 1]) begin
            mismatches++;
            if (mismatches <= 10) $display("MISMATCH cycle %0d route_status differs from the released copies %0d cycles before", cycle, delay);
          end
        end
        if (released_status !== history[0]) changed++;
      end
      for (int age = 7; age > 0; age--) history[age] = history[age - 1];
      history[0] = released_status;
      since_reset++;

      // Stimulus 2 ns after the edge: mostly small changes, sometimes a new word, rarely a reset
      #1;
      for (int port = 0; port < 4; port++) begin
        if ($urandom_range(3) == 0) arbiter_status[port][$urandom_range(26)] ^= 1'b1;
        if ($urandom_range(15) == 0) arbiter_status[port] = 27'($urandom);
      end
      local_ready = 1'($urandom);
      if ($urandom_range(4999) == 0) begin
        rst_n = 1'b0;
        #1 rst_n = 1'b1;
        since_reset = 0;
        for (int age = 0; age < 8; age++) history[age] = '0;
      end
    end

    $display("FIGURE compared_cycles %0d", compared);
    $display("FIGURE status_changes %0d", changed);
    if (mismatches == 0 && compared > cycles / 2 && changed > cycles / 4) $display("COSIM PASS");
    else $display("COSIM FAIL: %0d mismatches in %0d compared cycles", mismatches, compared);
    $finish;
  end

endmodule
