// Egress arbiter of one port. Slot i holds the offer of port i, and the
// slot of this port's own number holds the local completer. In one cycle the
// arbiter checks the port's link credits and replay space for every slot,
// picks in round-robin order, commits the credits and registers the grant.
// A credit type is reserved for the slot whose turn it is when that slot's
// TLP does not fit, so large TLPs are not starved by small ones.
module psw_egress_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       offer_valid,
  input  logic [3:0][1:0]  offer_type,
  input  logic [3:0][8:0]  offer_data_credits,
  input  logic [3:0][10:0] offer_words,
  output logic [3:0]       grant,

  input  logic             fc_dl_up,
  input  logic [7:0]       fc_ph_limit,
  input  logic [11:0]      fc_pd_limit,
  input  logic [7:0]       fc_nph_limit,
  input  logic [11:0]      fc_npd_limit,
  input  logic [7:0]       fc_cplh_limit,
  input  logic [11:0]      fc_cpld_limit,
  input  logic [5:0]       fc_infinite,
  input  logic [10:0]      eg_space_limit,
  input  logic [7:0]       eg_entry_limit,

  output logic [26:0]      credit_status
);

  // Limits by credit type: 0 posted, 1 non-posted, 2 completion
  logic [2:0][7:0]  header_limit;
  logic [2:0][11:0] data_limit;
  logic [2:0]       header_infinite;
  logic [2:0]       data_infinite;

  assign header_limit    = {fc_cplh_limit, fc_nph_limit, fc_ph_limit};
  assign data_limit      = {fc_cpld_limit, fc_npd_limit, fc_pd_limit};
  assign header_infinite = {fc_infinite[4], fc_infinite[2], fc_infinite[0]};
  assign data_infinite   = {fc_infinite[5], fc_infinite[3], fc_infinite[1]};

  // Counts since the port came up
  logic [2:0][7:0]  header_consumed_q;
  logic [2:0][11:0] data_consumed_q;
  logic [10:0]      granted_words_q;
  logic [7:0]       granted_tlps_q;

  // Credits and space left
  logic [2:0][7:0]  header_available;
  logic [2:0][11:0] data_available;
  logic [2:0]       header_ok;
  logic [10:0]      space_available;
  logic [7:0]       entry_available;
  logic [7:0]       entry_after;
  logic             entry_ok;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic [7:0] header_after;
      header_available[t] = header_limit[t] - header_consumed_q[t];
      header_after        = header_available[t] - 8'd1;
      header_ok[t]        = header_infinite[t] || (header_after <= 8'd128);
    end
    for (int t = 0; t < 3; t++) begin
      data_available[t] = data_limit[t] - data_consumed_q[t];
    end
    space_available = eg_space_limit - granted_words_q;
    entry_available = eg_entry_limit - granted_tlps_q;
    entry_after     = entry_available - 8'd1;
    entry_ok        = (entry_after < 8'd128);
  end

  // Fit of every slot, with the counts after a grant of that slot
  // Each check is one three-operand subtraction from registers, and the
  // committed counts are summed per slot ahead of the pick, so no carry
  // chain follows the round-robin choice.
  logic [3:0]       fits;
  logic [3:0][11:0] data_sum;
  logic [3:0][10:0] words_sum;
  logic [3:0][10:0] hold_next;
  logic [2:0][7:0]  header_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0]  t;
      logic [11:0] data_after;
      logic [10:0] space_after;
      logic        data_ok;
      t               = offer_type[slot];
      data_after      = data_limit[t] - data_consumed_q[t] - {3'd0, offer_data_credits[slot]};
      space_after     = eg_space_limit - granted_words_q - offer_words[slot];
      data_ok         = data_infinite[t] || (data_after <= 12'd2048);
      fits[slot]      = header_ok[t] && data_ok && (space_after < 11'd1024) && entry_ok;
      data_sum[slot]  = data_consumed_q[t] + {3'd0, offer_data_credits[slot]};
      words_sum[slot] = granted_words_q + offer_words[slot];
      hold_next[slot] = offer_words[slot] - 11'd1;
    end
    for (int t = 0; t < 3; t++) begin
      header_next[t] = header_consumed_q[t] + 8'd1;
    end
  end

  // Round-robin pick with reservations
  logic [1:0]       turn_q;
  logic [2:0]       reserved_q;
  logic [2:0][1:0]  reserved_slot_q;
  logic [10:0]      hold_q;
  logic             may_grant;
  logic [3:0]       blocked;
  logic             head_found;
  logic [1:0]       head_slot;
  logic             head_fails;
  logic             pick_found;
  logic [1:0]       pick_slot;

  assign may_grant = fc_dl_up && (hold_q == 11'd0);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] t;
      t = offer_type[slot];
      blocked[slot] = reserved_q[t] && (reserved_slot_q[t] != 2'(slot));
    end

    head_found = 1'b0;
    head_slot  = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] slot;
      slot = turn_q + 2'(step);
      if (offer_valid[slot] && !blocked[slot]) begin
        head_found = 1'b1;
        head_slot  = slot;
      end
    end
    head_fails = head_found && !fits[head_slot];

    pick_found = 1'b0;
    pick_slot  = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] slot;
      slot = turn_q + 2'(step);
      if (offer_valid[slot] && !blocked[slot] && fits[slot] &&
          !(head_fails && offer_type[slot] == offer_type[head_slot])) begin
        pick_found = 1'b1;
        pick_slot  = slot;
      end
    end
  end

  // Grant, commit and reservation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant             <= '0;
      turn_q            <= '0;
      reserved_q        <= '0;
      reserved_slot_q   <= '0;
      hold_q            <= '0;
      header_consumed_q <= '0;
      data_consumed_q   <= '0;
      granted_words_q   <= '0;
      granted_tlps_q    <= '0;
    end else if (!fc_dl_up) begin
      grant             <= '0;
      reserved_q        <= '0;
      hold_q            <= '0;
      header_consumed_q <= '0;
      data_consumed_q   <= '0;
      granted_words_q   <= '0;
      granted_tlps_q    <= '0;
    end else begin
      grant <= '0;
      if (hold_q != 11'd0) begin
        hold_q <= hold_q - 11'd1;
      end

      // a reservation lapses once its slot stops offering that type
      for (int t = 0; t < 3; t++) begin
        if (reserved_q[t] && !(offer_valid[reserved_slot_q[t]] && offer_type[reserved_slot_q[t]] == 2'(t))) begin
          reserved_q[t] <= 1'b0;
        end
      end

      if (may_grant && head_fails && !reserved_q[offer_type[head_slot]]) begin
        reserved_q[offer_type[head_slot]]      <= 1'b1;
        reserved_slot_q[offer_type[head_slot]] <= head_slot;
      end

      if (may_grant && pick_found) begin
        grant[pick_slot]                             <= 1'b1;
        turn_q                                       <= pick_slot + 2'd1;
        hold_q                                       <= hold_next[pick_slot];
        header_consumed_q[offer_type[pick_slot]]     <= header_next[offer_type[pick_slot]];
        data_consumed_q[offer_type[pick_slot]]       <= data_sum[pick_slot];
        granted_words_q                              <= words_sum[pick_slot];
        granted_tlps_q                               <= granted_tlps_q + 8'd1;
        if (reserved_q[offer_type[pick_slot]] && reserved_slot_q[offer_type[pick_slot]] == pick_slot) begin
          reserved_q[offer_type[pick_slot]] <= 1'b0;
        end
      end
    end
  end

  // Credit status for the other ports' head selectors
  // Data credits and replay words are clamped to what one TLP of at most
  // 256 bytes can need, which keeps the status to 27 wires.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic [4:0] data_clamped;
      if (data_infinite[t]) begin
        data_clamped = 5'd31;
      end else if (data_available[t] > 12'd2048) begin
        data_clamped = 5'd0;
      end else if (data_available[t] >= 12'd31) begin
        data_clamped = 5'd31;
      end else begin
        data_clamped = data_available[t][4:0];
      end
      credit_status[6 * t +: 6] = {data_clamped, header_ok[t]};
    end
    if (space_available[10]) begin
      credit_status[24:18] = 7'd0;
    end else if (space_available[9:7] != 3'd0) begin
      credit_status[24:18] = 7'd127;
    end else begin
      credit_status[24:18] = space_available[6:0];
    end
    credit_status[25] = entry_ok;
    credit_status[26] = fc_dl_up;
  end

  // Hazards
  // Counts never pass the limits while the partner keeps to its own
  // advertisement, so a failure here is a grant beyond credits or space.
  logic within_limits;

  always_comb begin
    within_limits = !space_available[10] && !entry_available[7];
    for (int t = 0; t < 3; t++) begin
      within_limits = within_limits &&
                      (header_infinite[t] || header_available[t] <= 8'd128) &&
                      (data_infinite[t] || data_available[t] <= 12'd2048);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      single_grant: assert ((grant & (grant - 1'b1)) == '0);
      credit_bound: assert (!fc_dl_up || within_limits);
    end
  end

endmodule
