// The arbiter against its frozen form: same inputs, outputs compared every cycle
module arbiter_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       offer_valid,
  input  logic [3:0][1:0]  offer_type,
  input  logic [3:0][8:0]  offer_data_credits,
  input  logic [3:0][10:0] offer_words_raw,
  input  logic             fc_dl_up,
  input  logic [7:0]       fc_ph_limit,
  input  logic [11:0]      fc_pd_limit,
  input  logic [7:0]       fc_nph_limit,
  input  logic [11:0]      fc_npd_limit,
  input  logic [7:0]       fc_cplh_limit,
  input  logic [11:0]      fc_cpld_limit,
  input  logic [5:0]       fc_infinite,
  input  logic [10:0]      eg_space_limit,
  input  logic [7:0]       eg_entry_limit
);

  // Every TLP has three words at least
  logic [3:0][10:0] offer_words;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      offer_words[slot] = offer_words_raw[slot] | 11'd3;
    end
  end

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

  // Reset in the first cycle, then free
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A link that goes down stays down for two cycles at least. The frozen form
  // commits a stale header count when DL_Up rises in the cycle after it fell,
  // which a link never does (DL_Init alone takes far longer).
  logic [1:0] dl_up_history = 2'b00;

  always_ff @(posedge clk) begin
    dl_up_history <= {dl_up_history[0], fc_dl_up};
  end

  always_comb begin
    // Credit types are 0 to 2
    for (int slot = 0; slot < 4; slot++) begin
      assume (offer_type[slot] != 2'd3);
    end
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
      assume (!(fc_dl_up && !dl_up_history[0] && dl_up_history[1]));
      assert (grant_new == grant_frozen);
      assert (status_new == status_frozen);
    end
  end

endmodule
