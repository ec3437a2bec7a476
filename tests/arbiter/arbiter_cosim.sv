// Random co-simulation of the arbiter against its frozen form, outputs compared every cycle
module arbiter_cosim;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       offer_valid;
  logic [3:0][1:0]  offer_type;
  logic [3:0][8:0]  offer_data_credits;
  logic [3:0][10:0] offer_words;
  logic             fc_dl_up;
  logic [7:0]       fc_ph_limit;
  logic [11:0]      fc_pd_limit;
  logic [7:0]       fc_nph_limit;
  logic [11:0]      fc_npd_limit;
  logic [7:0]       fc_cplh_limit;
  logic [11:0]      fc_cpld_limit;
  logic [5:0]       fc_infinite;
  logic [10:0]      eg_space_limit;
  logic [7:0]       eg_entry_limit;

  logic [3:0]  grant_new;
  logic [3:0]  grant_frozen;
  logic [26:0] status_new;
  logic [26:0] status_frozen;

  psw_egress_arbiter u_new (
    .clk, .rst_n, .offer_valid, .offer_type, .offer_data_credits, .offer_words,
    .grant(grant_new), .fc_dl_up, .fc_ph_limit, .fc_pd_limit, .fc_nph_limit, .fc_npd_limit,
    .fc_cplh_limit, .fc_cpld_limit, .fc_infinite, .eg_space_limit, .eg_entry_limit,
    .credit_status(status_new)
  );

  psw_egress_arbiter_frozen u_frozen (
    .clk, .rst_n, .offer_valid, .offer_type, .offer_data_credits, .offer_words,
    .grant(grant_frozen), .fc_dl_up, .fc_ph_limit, .fc_pd_limit, .fc_nph_limit, .fc_npd_limit,
    .fc_cplh_limit, .fc_cpld_limit, .fc_infinite, .eg_space_limit, .eg_entry_limit,
    .credit_status(status_frozen)
  );

  always #4 clk = ~clk;

  // Stimulus
  // Limits move in small steps so that credits run out and come back, offers are held for
  // a random time, and the link drops now and then for at least two cycles.
  int unsigned cycles = 200000;
  int unsigned grants = 0;
  int unsigned mismatches = 0;
  int unsigned down_left = 0;

  task automatic new_offer(int slot);
    offer_valid[slot]        = $urandom_range(0, 3) != 0;
    offer_type[slot]         = 2'($urandom_range(0, 2));
    offer_data_credits[slot] = 9'($urandom_range(0, 20));
    offer_words[slot]        = 11'($urandom_range(0, 1) ? $urandom_range(3, 6) : $urandom_range(7, 70));
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    offer_valid = '0;
    for (int slot = 0; slot < 4; slot++) begin
      new_offer(slot);
    end
    offer_valid    = '0;
    fc_dl_up       = 1'b0;
    fc_ph_limit    = 8'd4;
    fc_pd_limit    = 12'd40;
    fc_nph_limit   = 8'd4;
    fc_npd_limit   = 12'd8;
    fc_cplh_limit  = 8'd4;
    fc_cpld_limit  = 12'd40;
    fc_infinite    = '0;
    eg_space_limit = 11'd200;
    eg_entry_limit = 8'd8;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (grant_new !== grant_frozen || status_new !== status_frozen) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("MISMATCH cycle %0d grant %b/%b status %h/%h", cycle, grant_new, grant_frozen, status_new, status_frozen);
        end
      end
      grants += $countones(grant_new);

      // link
      if (down_left != 0) begin
        down_left--;
        fc_dl_up = 1'b0;
      end else if (!fc_dl_up) begin
        fc_dl_up = 1'b1;
      end else if ($urandom_range(0, 4999) == 0) begin
        fc_dl_up  = 1'b0;
        down_left = $urandom_range(1, 20);
      end

      // offers: a granted offer is withdrawn for a cycle, others change now and then
      for (int slot = 0; slot < 4; slot++) begin
        if (grant_frozen[slot] || (offer_valid[slot] && $urandom_range(0, 19) == 0)) begin
          offer_valid[slot] = 1'b0;
        end else if (!offer_valid[slot]) begin
          new_offer(slot);
        end
      end

      // credits and replay space come back in steps, within what a partner advertises
      if (!fc_dl_up) begin
        fc_ph_limit    = 8'd4;
        fc_pd_limit    = 12'd40;
        fc_nph_limit   = 8'd4;
        fc_npd_limit   = 12'd8;
        fc_cplh_limit  = 8'd4;
        fc_cpld_limit  = 12'd40;
        eg_space_limit = 11'd200;
        eg_entry_limit = 8'd8;
        if ($urandom_range(0, 3) == 0) fc_infinite = 6'($urandom_range(0, 63));
      end else begin
        if (8'(fc_ph_limit - u_frozen.header_consumed_q[0]) < 8'd100) fc_ph_limit += 8'($urandom_range(0, 1));
        if (8'(fc_nph_limit - u_frozen.header_consumed_q[1]) < 8'd100) fc_nph_limit += 8'($urandom_range(0, 1));
        if (8'(fc_cplh_limit - u_frozen.header_consumed_q[2]) < 8'd100) fc_cplh_limit += 8'($urandom_range(0, 1));
        if (12'(fc_pd_limit - u_frozen.data_consumed_q[0]) < 12'd1800) fc_pd_limit += 12'($urandom_range(0, 6));
        if (12'(fc_npd_limit - u_frozen.data_consumed_q[1]) < 12'd1800) fc_npd_limit += 12'($urandom_range(0, 2));
        if (12'(fc_cpld_limit - u_frozen.data_consumed_q[2]) < 12'd1800) fc_cpld_limit += 12'($urandom_range(0, 6));
        if (11'(eg_space_limit - u_frozen.granted_words_q) < 11'd900) eg_space_limit += 11'($urandom_range(0, 10));
        if (8'(eg_entry_limit - u_frozen.granted_tlps_q) < 8'd24) eg_entry_limit += 8'($urandom_range(0, 1));
      end
    end

    $display("FIGURE cycles %0d grants %0d mismatches %0d", cycles, grants, mismatches);
    if (mismatches == 0 && grants > cycles / 50) begin
      $display("COSIM PASS");
    end else begin
      $display("COSIM FAIL");
    end
    $finish;
  end

endmodule
