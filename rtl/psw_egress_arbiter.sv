// Egress arbiter of one port. Slot i holds the offer of port i, and the
// slot of this port's own number holds the local completer. Every offer is
// registered here first, so it crosses the band in a cycle of its own. The
// next cycle checks its fit against the port's link credits and replay space
// into a register, and the third picks in round-robin order, commits the
// credits and registers the grant. A credit type is reserved for the slot
// whose turn it is when that slot's TLP does not fit, so large TLPs are not
// starved by small ones. The counts take a grant one cycle after it, and
// every reader sees them through the pending commit, so the grant cycle only
// selects.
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

  // Offer registers at the arbiter
  logic [3:0]       offer_valid_q;
  logic [3:0][1:0]  offer_type_q;
  logic [3:0][8:0]  offer_data_credits_q;
  logic [3:0][10:0] offer_words_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid_q        <= '0;
      offer_type_q         <= '0;
      offer_data_credits_q <= '0;
      offer_words_q        <= '0;
    end else begin
      offer_valid_q        <= offer_valid;
      offer_type_q         <= offer_type;
      offer_data_credits_q <= offer_data_credits;
      offer_words_q        <= offer_words;
    end
  end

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

  // Commit of the last grant, written into the counts at the next edge
  logic             commit_q;
  logic [2:0]       commit_type_q;
  logic [11:0]      commit_data_sum_q;
  logic [10:0]      commit_words_sum_q;
  logic [2:0][7:0]  header_next_q;

  // Counts with the pending commit
  logic [2:0][7:0]  header_consumed;
  logic [2:0][11:0] data_consumed;
  logic [10:0]      granted_words;
  logic [7:0]       granted_tlps;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      if (commit_q && commit_type_q[t]) begin
        header_consumed[t] = header_next_q[t];
        data_consumed[t]   = commit_data_sum_q;
      end else begin
        header_consumed[t] = header_consumed_q[t];
        data_consumed[t]   = data_consumed_q[t];
      end
    end
    granted_words = commit_q ? commit_words_sum_q : granted_words_q;
    granted_tlps  = commit_q ? granted_tlps_q + 8'd1 : granted_tlps_q;
  end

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
      header_available[t] = header_limit[t] - header_consumed[t];
      header_after        = header_available[t] - 8'd1;
      header_ok[t]        = header_infinite[t] || (header_after <= 8'd128);
    end
    for (int t = 0; t < 3; t++) begin
      data_available[t] = data_limit[t] - data_consumed[t];
    end
    space_available = eg_space_limit - granted_words;
    entry_available = eg_entry_limit - granted_tlps;
    entry_after     = entry_available - 8'd1;
    entry_ok        = (entry_after < 8'd128);
  end

  // Fit of every registered offer, with its counts after a grant
  logic [3:0]       fits;
  logic [3:0][11:0] data_sum;
  logic [3:0][10:0] words_sum;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0]  t;
      logic [11:0] data_after;
      logic [10:0] space_after;
      logic        data_ok;
      t               = offer_type_q[slot];
      data_after      = data_limit[t] - data_consumed[t] - {3'd0, offer_data_credits_q[slot]};
      space_after     = eg_space_limit - granted_words - offer_words_q[slot];
      data_ok         = data_infinite[t] || (data_after <= 12'd2048);
      fits[slot]      = header_ok[t] && data_ok && (space_after < 11'd1024) && entry_ok;
      data_sum[slot]  = data_consumed[t] + {3'd0, offer_data_credits_q[slot]};
      words_sum[slot] = granted_words + offer_words_q[slot];
    end
  end

  // Fit registers
  // The fit is taken from the counts one cycle before the pick. That is
  // safe because the counts move only at this arbiter's own grants, and a
  // grant blocks the next two picks at least (the shortest TLP has three
  // words), so no grant falls between the check and the pick.
  logic [3:0]       checked_q;
  logic [3:0]       fits_q;
  logic [3:0][11:0] data_sum_q;
  logic [3:0][10:0] words_sum_q;
  logic [3:0][10:0] hold_next_q;
  logic [3:0][2:0]  type_onehot_q;
  logic [3:0][3:0]  same_type_q;
  logic             dl_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_q     <= '0;
      fits_q        <= '0;
      data_sum_q    <= '0;
      words_sum_q   <= '0;
      hold_next_q   <= '0;
      type_onehot_q <= '0;
      same_type_q   <= '0;
      dl_up_q       <= 1'b0;
    end else begin
      checked_q   <= offer_valid_q;
      fits_q      <= offer_valid_q & fits & {4{dl_up_q}};
      data_sum_q  <= data_sum;
      words_sum_q <= words_sum;
      dl_up_q     <= fc_dl_up;
      for (int slot = 0; slot < 4; slot++) begin
        hold_next_q[slot]   <= offer_words_q[slot] - 11'd1;
        type_onehot_q[slot] <= 3'(1 << offer_type_q[slot]);
        for (int other = 0; other < 4; other++) begin
          same_type_q[slot][other] <= (offer_type_q[other] == offer_type_q[slot]);
        end
      end
    end
  end

  // An offer counts once its fit has been checked. Offers are withdrawn for
  // at least a cycle between two, so a slot valid in both stages holds one
  // offer.
  logic [3:0] seen;

  assign seen = offer_valid_q & checked_q;

  // Round-robin pick with reservations
  // The head of the turn and, for each slot that could be that head, the
  // first fitting offer of another type are found side by side, so the
  // pick is one choice after the head search instead of a second search.
  // Types and reservations are one-hot here to keep the choice shallow.
  logic [1:0]       turn_q;
  logic [2:0][3:0]  reserved_for_q;
  logic [2:0]       reserved;
  logic [10:0]      hold_q;
  logic             hold_done_q;
  logic             may_grant;
  logic [3:0]       blocked;
  logic [3:0]       eligible;
  logic [3:0]       ready;
  logic [3:0]       head;
  logic             head_fails;
  logic [2:0]       head_type;
  logic [3:0][3:0]  other_pick;
  logic [3:0]       pick;
  logic [2:0]       pick_type;
  logic [1:0]       pick_slot;
  logic [10:0]      pick_hold;
  logic [10:0]      pick_words_sum;
  logic [11:0]      pick_data_sum;

  assign may_grant = fc_dl_up && hold_done_q;

  function automatic logic [3:0] first_in_turn(input logic [3:0] request, input logic [1:0] turn);
    logic [3:0] first;
    first = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] slot;
      slot = turn + 2'(step);
      if (request[slot]) begin
        first = 4'(1 << slot);
      end
    end
    return first;
  endfunction

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      reserved[t] = |reserved_for_q[t];
    end
    for (int slot = 0; slot < 4; slot++) begin
      blocked[slot] = 1'b0;
      for (int t = 0; t < 3; t++) begin
        blocked[slot] = blocked[slot] || (type_onehot_q[slot][t] && reserved[t] && !reserved_for_q[t][slot]);
      end
    end
    eligible = seen & ~blocked;
    ready    = eligible & fits_q;

    head       = first_in_turn(eligible, turn_q);
    head_fails = |(head & ~fits_q);
    head_type  = '0;
    for (int slot = 0; slot < 4; slot++) begin
      head_type = head_type | ({3{head[slot]}} & type_onehot_q[slot]);
    end

    for (int slot = 0; slot < 4; slot++) begin
      other_pick[slot] = first_in_turn(ready & ~same_type_q[slot], turn_q);
    end

    pick = head;
    if (head_fails) begin
      pick = '0;
      for (int slot = 0; slot < 4; slot++) begin
        pick = pick | ({4{head[slot]}} & other_pick[slot]);
      end
    end

    pick_type      = '0;
    pick_slot      = 2'd0;
    pick_hold      = '0;
    pick_words_sum = '0;
    pick_data_sum  = '0;
    for (int slot = 0; slot < 4; slot++) begin
      pick_type      = pick_type | ({3{pick[slot]}} & type_onehot_q[slot]);
      pick_hold      = pick_hold | ({11{pick[slot]}} & hold_next_q[slot]);
      pick_words_sum = pick_words_sum | ({11{pick[slot]}} & words_sum_q[slot]);
      pick_data_sum  = pick_data_sum | ({12{pick[slot]}} & data_sum_q[slot]);
      if (pick[slot]) begin
        pick_slot = 2'(slot);
      end
    end
  end

  // Grant, commit and reservation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant             <= '0;
      turn_q            <= '0;
      reserved_for_q    <= '0;
      hold_q            <= '0;
      hold_done_q       <= 1'b1;
      header_consumed_q <= '0;
      data_consumed_q   <= '0;
      granted_words_q   <= '0;
      granted_tlps_q    <= '0;
      commit_q          <= 1'b0;
    end else if (!fc_dl_up) begin
      grant             <= '0;
      reserved_for_q    <= '0;
      hold_q            <= '0;
      hold_done_q       <= 1'b1;
      header_consumed_q <= '0;
      data_consumed_q   <= '0;
      granted_words_q   <= '0;
      granted_tlps_q    <= '0;
      commit_q          <= 1'b0;
    end else begin
      grant    <= '0;
      commit_q <= may_grant && pick != 4'd0;
      if (commit_q) begin
        header_consumed_q <= header_consumed;
        data_consumed_q   <= data_consumed;
        granted_words_q   <= granted_words;
        granted_tlps_q    <= granted_tlps;
      end

      if (hold_q != 11'd0) begin
        hold_q      <= hold_q - 11'd1;
        hold_done_q <= (hold_q == 11'd1);
      end

      // a reservation lapses once its slot stops offering that type
      for (int t = 0; t < 3; t++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (reserved_for_q[t][slot] && !(offer_valid_q[slot] && offer_type_q[slot] == 2'(t))) begin
            reserved_for_q[t][slot] <= 1'b0;
          end
        end
      end

      for (int t = 0; t < 3; t++) begin
        if (may_grant && head_fails && head_type[t] && !reserved[t]) begin
          reserved_for_q[t] <= head;
        end
      end

      if (may_grant && pick != 4'd0) begin
        grant       <= pick;
        turn_q      <= pick_slot + 2'd1;
        hold_q      <= pick_hold;
        hold_done_q <= 1'b0;
        for (int t = 0; t < 3; t++) begin
          if (pick_type[t] && |(reserved_for_q[t] & pick)) begin
            reserved_for_q[t] <= '0;
          end
        end
      end
    end
  end

  // Commit data, taken every cycle and used only with commit_q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_type_q      <= '0;
      commit_data_sum_q  <= '0;
      commit_words_sum_q <= '0;
      header_next_q      <= '0;
    end else begin
      commit_type_q      <= pick_type;
      commit_data_sum_q  <= pick_data_sum;
      commit_words_sum_q <= pick_words_sum;
      for (int t = 0; t < 3; t++) begin
        header_next_q[t] <= header_consumed[t] + 8'd1;
      end
    end
  end

  // Credit status for the other ports' head selectors
  // Data credits and replay words are clamped to what one TLP of at most
  // 256 bytes can need, which keeps the status to 27 wires. The status with a
  // pending commit is formed beside the registered one and picked last,
  // because the limits arrive late from the partitions.
  function automatic logic [4:0] data_status(input logic infinite, input logic [11:0] available);
    if (infinite) begin
      return 5'd31;
    end else if (available > 12'd2048) begin
      return 5'd0;
    end else if (available >= 12'd31) begin
      return 5'd31;
    end
    return available[4:0];
  endfunction

  function automatic logic [6:0] space_status(input logic [10:0] available);
    if (available[10]) begin
      return 7'd0;
    end else if (available[9:7] != 3'd0) begin
      return 7'd127;
    end
    return available[6:0];
  endfunction

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      logic [7:0] header_after_registered;
      logic [7:0] header_after_committed;
      logic [5:0] registered;
      logic [5:0] committed;
      header_after_registered = header_limit[t] - header_consumed_q[t] - 8'd1;
      header_after_committed  = header_limit[t] - header_next_q[t] - 8'd1;
      registered = {data_status(data_infinite[t], data_limit[t] - data_consumed_q[t]),
                    header_infinite[t] || (header_after_registered <= 8'd128)};
      committed  = {data_status(data_infinite[t], data_limit[t] - commit_data_sum_q),
                    header_infinite[t] || (header_after_committed <= 8'd128)};
      credit_status[6 * t +: 6] = (commit_q && commit_type_q[t]) ? committed : registered;
    end
    credit_status[24:18] = commit_q ? space_status(eg_space_limit - commit_words_sum_q)
                                    : space_status(eg_space_limit - granted_words_q);
    credit_status[25] = commit_q ? ((eg_entry_limit - granted_tlps_q - 8'd2) < 8'd128)
                                 : ((eg_entry_limit - granted_tlps_q - 8'd1) < 8'd128);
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
      short_hold: assert (!(may_grant && pick != 4'd0) || offer_words_q[pick_slot] >= 11'd3);
    end
  end

endmodule
