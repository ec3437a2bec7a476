// Replay engine. It keeps the sequence state, the tracking table and the
// pointers of the replay buffer, and tells the framer which TLP to send next:
// the next replayed TLP while a replay runs, else the next committed one.
// Acks and Naks pass a three-stage pipeline that checks the number, looks up
// the end of the last released TLP and purges. REPLAY_TIMER and REPLAY_NUM
// start replays, and the released words and TLPs are counted back to core_clk.
module psw_replay_engine #(
  parameter int REPLAY_ENTRIES = 24
) (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  dl_state,
  input  logic        link_training,

  input  logic        rx_acknak_valid,
  input  logic        rx_acknak_nak,
  input  logic [11:0] rx_acknak_seq,
  output logic        retrain_request,

  input  logic [10:0] commit_gray,
  output logic [10:0] release_word_gray,
  output logic [7:0]  release_tlp_gray,

  output logic        offer_valid,
  output logic        offer_replay,
  output logic [10:0] offer_start,
  output logic [11:0] offer_seq,
  input  logic        tlp_start,
  input  logic        tlp_decoded,
  input  logic        tlp_decoded_replay,
  input  logic [11:0] tlp_decoded_next_seq,
  input  logic [10:0] tlp_decoded_end,
  input  logic        tlp_reading,
  input  logic [10:0] tlp_reading_start,
  input  logic [11:0] tlp_reading_seq
);

  import psw_tx_gray_pkg::*;

  localparam logic [1:0] DL_INACTIVE = 2'd0;
  localparam logic [1:0] DL_ACTIVE = 2'd2;
  localparam logic [5:0] ENTRIES = 6'(REPLAY_ENTRIES);
  localparam int INDEX_WIDTH = $clog2(REPLAY_ENTRIES);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(REPLAY_ENTRIES - 1);

  logic        link_inactive;
  logic        link_active;

  // Sequence and pointer state
  logic [11:0] ackd_seq;
  logic [11:0] next_seq;
  logic [10:0] free_count;
  logic [10:0] sent_count;
  logic [10:0] commit_count;
  logic [10:0] commit_gray_sync;
  logic [5:0]  outstanding;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic        in_flight;
  logic [10:0] table_end [REPLAY_ENTRIES];
  logic        release_load;
  logic        release_clk;
  logic        fill_load;
  logic        fill_clk;

  // Replay state
  logic        replay_active;
  logic        retrain_wait;
  logic        training_seen;
  logic        cursor_owned;
  logic [10:0] cursor_count;
  logic [11:0] cursor_seq;
  logic [8:0]  replay_timer;
  logic [1:0]  replay_num;

  // Ack and Nak pipeline
  logic        check_valid;
  logic        check_nak;
  logic [11:0] check_seq;
  logic [11:0] check_distance;
  logic        check_in_range;
  logic [5:0]  check_index_sum;
  logic [INDEX_WIDTH-1:0] check_index_wrapped;
  logic        purge_valid;
  logic        purge_nak;
  logic [11:0] purge_seq;
  logic [5:0]  purge_count;
  logic [INDEX_WIDTH-1:0] purge_index;

  // Update terms
  logic        fill;
  logic        release_tlps;
  logic [11:0] ackd_seq_next;
  logic [10:0] free_count_next;
  logic [5:0]  outstanding_next;
  logic [5:0]  remaining;
  logic        timer_running;
  logic        timer_expired;
  logic        nak_replay;
  logic        replay_event;
  logic [1:0]  replay_num_base;
  logic        rollover;
  logic [11:0] first_unacked_seq;
  logic        cursor_advance;
  logic [10:0] cursor_count_candidate;
  logic [11:0] cursor_seq_candidate;
  logic [11:0] cursor_lead;
  logic [11:0] advanced_lead;
  logic        cursor_behind;
  logic        replay_done;

  // Release crossing
  logic [10:0] release_words;
  logic [7:0]  release_tlp_count;
  logic [10:0] release_words_next;
  logic [7:0]  release_tlp_count_next;
  logic        reading_released;
  logic [10:0] release_word_target;
  logic [7:0]  release_tlp_target;

  assign link_inactive = (dl_state == DL_INACTIVE);
  assign link_active = (dl_state == DL_ACTIVE);

  // Committed write count from core_clk
  psw_sync #(
    .WIDTH (11)
  ) u_commit_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (commit_gray),
    .q     (commit_gray_sync)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      commit_count <= '0;
    end else begin
      commit_count <= gray_to_bin(commit_gray_sync);
    end
  end

  // Offer to the framer
  always_comb begin
    offer_valid  = 1'b0;
    offer_replay = 1'b0;
    offer_start  = sent_count;
    offer_seq    = next_seq;
    if (replay_active) begin
      offer_replay = 1'b1;
      offer_start  = cursor_count;
      offer_seq    = cursor_seq;
      offer_valid  = link_active && !in_flight && !retrain_wait && (cursor_seq != next_seq);
    end else begin
      offer_valid  = link_active && !in_flight && (commit_count != sent_count) && (outstanding < ENTRIES);
    end
  end

  // Ack and Nak check
  // The number is compared with the state that the purge stage left one
  // cycle earlier, so two results must be at least two cycles apart, which
  // an 8-symbol DLLP guarantees.
  assign check_distance = check_seq - ackd_seq;
  assign check_in_range = (check_distance[11:6] == 6'd0) && (check_distance[5:0] <= outstanding);
  assign check_index_sum = 6'(head) + check_distance[5:0] - 6'd1;
  assign check_index_wrapped = (check_index_sum >= ENTRIES) ? INDEX_WIDTH'(check_index_sum - ENTRIES) : INDEX_WIDTH'(check_index_sum);

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      check_valid <= 1'b0;
      check_nak   <= 1'b0;
      check_seq   <= '0;
      purge_valid <= 1'b0;
      purge_nak   <= 1'b0;
      purge_seq   <= '0;
      purge_count <= '0;
      purge_index <= '0;
    end else begin
      check_valid <= rx_acknak_valid && !link_inactive;
      check_nak   <= rx_acknak_nak;
      check_seq   <= rx_acknak_seq;
      purge_valid <= check_valid && check_in_range && !link_inactive;
      purge_nak   <= check_nak;
      purge_seq   <= check_seq;
      purge_count <= check_distance[5:0];
      purge_index <= check_index_wrapped;
    end
  end

  // Purge and new state
  assign fill = tlp_decoded && !tlp_decoded_replay;
  assign release_tlps = purge_valid && (purge_count != 6'd0);
  assign ackd_seq_next = release_tlps ? purge_seq : ackd_seq;
  assign free_count_next = release_tlps ? table_end[purge_index] : free_count;
  assign remaining = outstanding - (release_tlps ? purge_count : 6'd0);
  assign outstanding_next = remaining + {5'd0, fill};
  assign first_unacked_seq = ackd_seq_next + 12'd1;

  // Replay start
  assign timer_running = (outstanding != 6'd0) && !retrain_wait && !link_training;
  assign timer_expired = timer_running && (replay_timer == 9'd511) && !release_tlps;
  assign nak_replay = purge_valid && purge_nak && (purge_count != outstanding);
  assign replay_event = (nak_replay || timer_expired) && !retrain_wait;
  assign replay_num_base = release_tlps ? 2'd0 : replay_num;
  assign rollover = replay_event && (replay_num_base == 2'd3);

  function automatic logic seq_not_after(input logic [11:0] lead);
    return (lead == 12'd0) || lead[11];
  endfunction

  // Replay cursor
  // The framer's step past a replayed TLP counts only while no Ack, Nak or
  // timeout has moved the cursor since that TLP started. An Ack that releases
  // TLPs ahead of the cursor moves it to the first unacknowledged TLP.
  assign cursor_advance = tlp_decoded && tlp_decoded_replay && cursor_owned;
  assign cursor_count_candidate = cursor_advance ? tlp_decoded_end : cursor_count;
  assign cursor_seq_candidate = cursor_advance ? tlp_decoded_next_seq : cursor_seq;
  // Behind means at or before the last released number, which saves the
  // increment of ACKD_SEQ on this path
  assign cursor_lead = cursor_seq - purge_seq;
  assign advanced_lead = tlp_decoded_next_seq - purge_seq;
  assign cursor_behind = release_tlps && (cursor_advance ? seq_not_after(advanced_lead) : seq_not_after(cursor_lead));
  assign replay_done = replay_active && !retrain_wait && !in_flight && (cursor_seq == next_seq);

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      outstanding   <= '0;
      in_flight     <= 1'b0;
      replay_active <= 1'b0;
      retrain_wait  <= 1'b0;
      training_seen <= 1'b0;
      cursor_owned  <= 1'b0;
      cursor_count  <= '0;
      cursor_seq    <= '0;
      replay_timer  <= '0;
      replay_num    <= '0;
      retrain_request <= 1'b0;
    end else if (link_inactive) begin
      outstanding   <= '0;
      in_flight     <= 1'b0;
      replay_active <= 1'b0;
      retrain_wait  <= 1'b0;
      training_seen <= 1'b0;
      cursor_owned  <= 1'b0;
      cursor_count  <= '0;
      cursor_seq    <= '0;
      replay_timer  <= '0;
      replay_num    <= '0;
      retrain_request <= 1'b0;
    end else begin
      // Purge
      outstanding <= outstanding_next;

      // First transmission of a TLP
      if (tlp_start) begin
        in_flight <= 1'b1;
      end else if (tlp_decoded) begin
        in_flight <= 1'b0;
      end

      // REPLAY_TIMER
      if (release_tlps || replay_event || retrain_wait || (outstanding_next == 6'd0)) begin
        replay_timer <= '0;
      end else if (timer_running) begin
        replay_timer <= replay_timer + 9'd1;
      end

      // REPLAY_NUM and retraining
      retrain_request <= rollover;
      if (replay_event) begin
        replay_num <= replay_num_base + 2'd1;
      end else if (release_tlps) begin
        replay_num <= 2'd0;
      end
      if (rollover) begin
        retrain_wait  <= 1'b1;
        training_seen <= 1'b0;
      end else if (retrain_wait) begin
        training_seen <= training_seen || link_training;
        if (training_seen && !link_training) begin
          retrain_wait <= 1'b0;
        end
      end

      // Replay cursor
      if (replay_event) begin
        replay_active <= 1'b1;
        cursor_owned  <= 1'b0;
        cursor_count  <= free_count_next;
        cursor_seq    <= first_unacked_seq;
      end else begin
        if (replay_done) begin
          replay_active <= 1'b0;
        end
        if (cursor_behind) begin
          cursor_owned <= 1'b0;
          cursor_count <= free_count_next;
          cursor_seq   <= first_unacked_seq;
        end else begin
          cursor_owned <= tlp_start ? offer_replay : (cursor_owned && !cursor_advance);
          cursor_count <= cursor_count_candidate;
          cursor_seq   <= cursor_seq_candidate;
        end
      end
    end
  end

  // Acknowledged state, moved by a purge that releases TLPs
  assign release_load = link_inactive || release_tlps;

  psw_clock_gate u_gate_release_pointers (
    .clk         (pclk),
    .enable      (release_load),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      ackd_seq   <= 12'hFFF;
      free_count <= '0;
      head       <= '0;
    end else if (link_inactive) begin
      ackd_seq   <= 12'hFFF;
      free_count <= '0;
      head       <= '0;
    end else begin
      ackd_seq   <= purge_seq;
      free_count <= table_end[purge_index];
      head       <= (purge_index == LAST_INDEX) ? '0 : purge_index + 1'b1;
    end
  end

  // Send state, moved by the first transmission of a TLP
  assign fill_load = link_inactive || fill;

  psw_clock_gate u_gate_fill_pointers (
    .clk         (pclk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      next_seq   <= '0;
      sent_count <= '0;
      tail       <= '0;
    end else if (link_inactive) begin
      next_seq   <= '0;
      sent_count <= '0;
      tail       <= '0;
    end else begin
      next_seq   <= next_seq + 12'd1;
      sent_count <= tlp_decoded_end;
      tail       <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
    end
  end

  // Tracking table
  // Entry i holds the end of its TLP in the buffer as a word count, which is
  // the free pointer once an Ack covers it. Its start is the end of the entry
  // before, and its sequence number is ACKD_SEQ + 1 plus its distance from head.
  // Each entry has its own gate.
  for (genvar entry = 0; entry < REPLAY_ENTRIES; entry++) begin : g_table
    logic load;
    logic gated_clk;

    assign load = fill && (tail == INDEX_WIDTH'(entry));

    psw_clock_gate u_gate_table_end (
      .clk         (pclk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        table_end[entry] <= '0;
      end else begin
        table_end[entry] <= tlp_decoded_end;
      end
    end
  end

  // Released words and TLPs to core_clk, one step per cycle
  // An Ack can release the TLP that the framer is still reading, for example
  // one being replayed. Both counts then stop at its start until its last
  // word has been read, because during a long tx_ready stall the egress
  // writer would otherwise overwrite words that are still to be sent.
  // The targets are registered to keep ACKD_SEQ off the counter path. They
  // come from one cycle's state, so the lag only delays a hand-back.
  assign reading_released = tlp_reading && seq_not_after(tlp_reading_seq - ackd_seq);
  assign release_words_next = (release_words != release_word_target) ? release_words + 11'd1 : release_words;
  assign release_tlp_count_next = (release_tlp_count != release_tlp_target) ? release_tlp_count + 8'd1 : release_tlp_count;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      release_word_target <= '0;
      release_tlp_target  <= '0;
      release_words       <= '0;
      release_tlp_count   <= '0;
      release_word_gray   <= '0;
      release_tlp_gray    <= '0;
    end else if (link_inactive) begin
      release_word_target <= '0;
      release_tlp_target  <= '0;
      release_words       <= '0;
      release_tlp_count   <= '0;
      release_word_gray   <= '0;
      release_tlp_gray    <= '0;
    end else begin
      release_word_target <= reading_released ? tlp_reading_start : free_count;
      release_tlp_target  <= reading_released ? tlp_reading_seq[7:0] : 8'(ackd_seq + 12'd1);
      release_words       <= release_words_next;
      release_tlp_count   <= release_tlp_count_next;
      release_word_gray   <= bin_to_gray(release_words_next);
      release_tlp_gray    <= 8'(bin_to_gray({3'b000, release_tlp_count_next}));
    end
  end

  // Hazards
  acknak_spacing: assert property (@(posedge pclk) disable iff (!pclk_rst_n)
    !(rx_acknak_valid && check_valid));
  table_overflow: assert property (@(posedge pclk) disable iff (!pclk_rst_n)
    !(fill && !release_tlps && (outstanding == ENTRIES)));
  start_while_in_flight: assert property (@(posedge pclk) disable iff (!pclk_rst_n)
    !(tlp_start && in_flight));

endmodule
