// Transmit framer. A planner picks one packet at a time (Ack or Nak, then
// flow control, then the TLP that the replay engine offers) and issues one
// slot per word; TLP slots read the replay buffer, and the output stage
// frames the words with STP, sequence number, LCRC, SDP, CRC16 and END.
// The TLP length is only known once DW0 comes back from the buffer, so the
// planner keeps reading until the output stage has decoded it. The whole
// pipeline holds while tx_ready is low.
module psw_tx_framer (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        scan_en,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic [3:0]  tx_datak,
  input  logic [1:0]  dl_state,

  input  logic        acknak_req,
  input  logic        acknak_req_nak,
  input  logic [11:0] acknak_req_seq,
  output logic        acknak_sent,
  input  logic        fc_req,
  input  logic [31:0] fc_req_dllp,
  output logic        fc_sent,

  input  logic        offer_valid,
  input  logic        offer_replay,
  input  logic [10:0] offer_start,
  input  logic [11:0] offer_seq,
  output logic        tlp_start,
  output logic        tlp_decoded,
  output logic        tlp_decoded_replay,
  output logic [11:0] tlp_decoded_next_seq,
  output logic [10:0] tlp_decoded_end,
  output logic        tlp_reading,
  output logic [10:0] tlp_reading_start,
  output logic [11:0] tlp_reading_seq,

  output logic        read_en,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data
);

  import psw_crc_pkg::*;

  localparam logic [1:0] DL_INACTIVE = 2'd0;
  localparam logic [7:0] STP = 8'hFB;
  localparam logic [7:0] SDP = 8'h5C;
  localparam logic [7:0] END = 8'hFD;
  localparam logic [6:0] MAX_TLP_WORDS = 7'd69;

  typedef enum logic [1:0] {
    PLAN_FREE,
    PLAN_DLLP,
    PLAN_TLP
  } plan_state_t;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_TLP,
    SLOT_DLLP_FIRST,
    SLOT_DLLP_LAST
  } slot_kind_t;

  typedef enum logic [2:0] {
    WORD_IDLE,
    WORD_DLLP_FIRST,
    WORD_DLLP_LAST,
    WORD_TLP_FIRST,
    WORD_TLP_DATA,
    WORD_TLP_LCRC,
    WORD_TLP_END
  } word_kind_t;

  logic        advance;
  logic        link_inactive;

  // Planner
  plan_state_t plan_state;
  logic        take_acknak;
  logic        take_fc;
  logic        take_tlp;
  logic [31:0] acknak_bytes;
  logic [31:0] dllp_bytes;
  logic [15:0] dllp_crc_value;
  logic [6:0]  slot_next;
  logic [10:0] read_next;
  logic [10:0] packet_start;
  logic [11:0] packet_seq;
  logic [11:0] packet_next_seq;
  logic        packet_replay;
  logic [6:0]  tlp_length;
  logic        tlp_length_known;
  logic        tlp_length_valid;
  logic        tlp_last_slot;
  logic        dllp_load;
  logic        dllp_clk;
  logic        packet_clk;
  logic        issue_load;
  logic        issue_clk;
  logic        length_load;
  logic        length_clk;

  // Slot pipeline
  slot_kind_t  issue_kind;
  logic [6:0]  issue_slot;
  logic        issue_read;
  logic [23:0] issue_info;
  slot_kind_t  memory_kind;
  logic [6:0]  memory_slot;
  logic [23:0] memory_info;
  word_kind_t  word_kind;
  word_kind_t  word_kind_next;
  logic [23:0] word_info;

  // Buffer read data
  logic [31:0] read_capture;
  logic [31:0] read_hold;
  logic [31:0] read_word;
  logic        advanced_last;

  // Output stage
  logic [23:0] previous_word;
  logic [31:0] crc;
  logic [31:0] crc_seeded;
  logic [31:0] lcrc;
  logic [10:0] decoded_words;
  logic [6:0]  decoded_length;
  logic        decoded_pending;

  assign advance = tx_ready;
  assign link_inactive = (dl_state == DL_INACTIVE);

  // Packet choice
  assign take_acknak = (plan_state == PLAN_FREE) && !link_inactive && acknak_req;
  assign take_fc = (plan_state == PLAN_FREE) && !link_inactive && !acknak_req && fc_req;
  assign take_tlp = (plan_state == PLAN_FREE) && !link_inactive && !acknak_req && !fc_req && offer_valid;

  assign acknak_sent = advance && take_acknak;
  assign fc_sent = advance && take_fc;
  assign tlp_start = advance && take_tlp;

  // DLLP bytes in wire order, byte 0 in bits [7:0]
  assign acknak_bytes = {acknak_req_seq[7:0], 4'h0, acknak_req_seq[11:8], 8'h00, acknak_req_nak ? 8'h10 : 8'h00};
  assign dllp_crc_value = dllp_crc(dllp_bytes);
  // The length is usable from the cycle after DW0 reaches the output
  assign tlp_length_valid = tlp_length_known || decoded_pending;
  assign tlp_last_slot = tlp_length_valid && (slot_next == tlp_length + 7'd1);

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      plan_state       <= PLAN_FREE;
      slot_next        <= '0;
      read_next        <= '0;
      tlp_length_known <= 1'b0;
      issue_kind       <= SLOT_IDLE;
      issue_slot       <= '0;
      issue_read       <= 1'b0;
      read_addr        <= '0;
    end else if (link_inactive) begin
      plan_state       <= PLAN_FREE;
      tlp_length_known <= 1'b0;
      issue_kind       <= SLOT_IDLE;
      issue_read       <= 1'b0;
    end else if (advance) begin
      issue_kind <= SLOT_IDLE;
      issue_read <= 1'b0;
      case (plan_state)
        PLAN_FREE: begin
          if (take_acknak || take_fc) begin
            issue_kind <= SLOT_DLLP_FIRST;
            plan_state <= PLAN_DLLP;
          end else if (take_tlp) begin
            tlp_length_known <= 1'b0;
            issue_kind       <= SLOT_TLP;
            issue_slot       <= 7'd0;
            issue_read       <= 1'b1;
            read_addr        <= offer_start[8:0];
            read_next        <= offer_start + 11'd1;
            slot_next        <= 7'd1;
            plan_state       <= PLAN_TLP;
          end
        end

        PLAN_DLLP: begin
          issue_kind <= SLOT_DLLP_LAST;
          plan_state <= PLAN_FREE;
        end

        PLAN_TLP: begin
          // Slots past the last DW carry the LCRC and END and read nothing
          issue_kind <= SLOT_TLP;
          issue_slot <= slot_next;
          issue_read <= !(tlp_length_valid && (slot_next >= tlp_length));
          read_addr  <= read_next[8:0];
          read_next  <= read_next + 11'd1;
          slot_next  <= slot_next + 7'd1;
          if (tlp_last_slot) begin
            plan_state <= PLAN_FREE;
          end
        end

        default: begin
          plan_state <= PLAN_FREE;
        end
      endcase

      if (decoded_pending) begin
        tlp_length_known <= 1'b1;
      end
    end else if (decoded_pending) begin
      tlp_length_known <= 1'b1;
    end
  end

  // DLLP bytes, held from the choice to the second slot
  assign dllp_load = acknak_sent || fc_sent;

  psw_clock_gate u_gate_dllp_bytes (
    .clk         (pclk),
    .enable      (dllp_load),
    .test_enable (scan_en),
    .gated_clk   (dllp_clk)
  );

  always_ff @(posedge dllp_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      dllp_bytes <= '0;
    end else begin
      dllp_bytes <= take_acknak ? acknak_bytes : fc_req_dllp;
    end
  end

  // TLP being sent, from its start
  psw_clock_gate u_gate_packet (
    .clk         (pclk),
    .enable      (tlp_start),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      packet_start    <= '0;
      packet_seq      <= '0;
      packet_next_seq <= '0;
      packet_replay   <= 1'b0;
    end else begin
      packet_start    <= offer_start;
      packet_seq      <= offer_seq;
      packet_next_seq <= offer_seq + 12'd1;
      packet_replay   <= offer_replay;
    end
  end

  // Slot information, loaded at a packet's start and at a DLLP's second slot
  assign issue_load = acknak_sent || fc_sent || tlp_start || (advance && !link_inactive && (plan_state == PLAN_DLLP));

  psw_clock_gate u_gate_issue_info (
    .clk         (pclk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      issue_info <= '0;
    end else if (plan_state == PLAN_DLLP) begin
      issue_info <= {dllp_crc_value[15:8], dllp_crc_value[7:0], dllp_bytes[31:24]};
    end else if (take_acknak) begin
      issue_info <= acknak_bytes[23:0];
    end else if (take_fc) begin
      issue_info <= fc_req_dllp[23:0];
    end else begin
      issue_info <= {12'd0, offer_seq};
    end
  end

  // Buffer read
  assign read_en = issue_read && advance && !link_inactive;

  // The macro holds its output until the next read, but its capture
  // register loads on every edge, so a copy of the last word taken is kept
  // for the cycles after a stall.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      read_capture  <= '0;
      read_hold     <= '0;
      advanced_last <= 1'b0;
    end else begin
      read_capture  <= read_data;
      read_hold     <= read_word;
      advanced_last <= advance;
    end
  end

  assign read_word = advanced_last ? read_capture : read_hold;

  // Slot pipeline beside the macro
  always_comb begin
    word_kind_next = WORD_IDLE;
    case (memory_kind)
      SLOT_DLLP_FIRST: word_kind_next = WORD_DLLP_FIRST;
      SLOT_DLLP_LAST: word_kind_next = WORD_DLLP_LAST;
      SLOT_TLP: begin
        if (memory_slot == 7'd0) begin
          word_kind_next = WORD_TLP_FIRST;
        end else if ((memory_slot < 7'd3) || (memory_slot < tlp_length)) begin
          word_kind_next = WORD_TLP_DATA;
        end else if (memory_slot == tlp_length) begin
          word_kind_next = WORD_TLP_LCRC;
        end else begin
          word_kind_next = WORD_TLP_END;
        end
      end
      default: word_kind_next = WORD_IDLE;
    endcase
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      memory_kind <= SLOT_IDLE;
      memory_slot <= '0;
      memory_info <= '0;
      word_kind   <= WORD_IDLE;
      word_info   <= '0;
    end else if (link_inactive) begin
      memory_kind <= SLOT_IDLE;
      word_kind   <= WORD_IDLE;
    end else if (advance) begin
      memory_kind <= issue_kind;
      memory_slot <= issue_slot;
      memory_info <= issue_info;
      word_kind   <= word_kind_next;
      word_info   <= memory_info;
    end
  end

  // TLP length from DW0: header, payload if Fmt has data, digest if TD
  always_comb begin
    decoded_words = read_word[29] ? 11'd4 : 11'd3;
    if (read_word[30]) begin
      decoded_words = decoded_words + ((read_word[9:0] == 10'd0) ? 11'd1024 : {1'b0, read_word[9:0]});
    end
    decoded_words = decoded_words + {10'd0, read_word[15]};
  end

  assign decoded_length = decoded_words[6:0];

  // CRC over the two sequence bytes, then DW0
  function automatic logic [31:0] lcrc_word(input logic [31:0] crc_in, input logic [31:0] word);
    logic [31:0] result;
    result = lcrc_byte(crc_in, word[31:24]);
    result = lcrc_byte(result, word[23:16]);
    result = lcrc_byte(result, word[15:8]);
    result = lcrc_byte(result, word[7:0]);
    return result;
  endfunction

  assign crc_seeded = lcrc_word(lcrc_byte(lcrc_byte(32'hFFFF_FFFF, {4'h0, word_info[11:8]}), word_info[7:0]), read_word);
  assign lcrc = ~crc;

  // Output word
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      tx_data       <= '0;
      tx_datak      <= '0;
      previous_word <= '0;
      crc           <= '0;
    end else if (link_inactive) begin
      tx_data  <= '0;
      tx_datak <= '0;
    end else if (advance) begin
      case (word_kind)
        WORD_DLLP_FIRST: begin
          tx_data  <= {word_info[23:0], SDP};
          tx_datak <= 4'b0001;
        end
        WORD_DLLP_LAST: begin
          tx_data  <= {END, word_info[23:0]};
          tx_datak <= 4'b1000;
        end
        WORD_TLP_FIRST: begin
          tx_data       <= {read_word[31:24], word_info[7:0], 4'h0, word_info[11:8], STP};
          tx_datak      <= 4'b0001;
          previous_word <= read_word[23:0];
          crc           <= crc_seeded;
        end
        WORD_TLP_DATA: begin
          tx_data       <= {read_word[31:24], previous_word[7:0], previous_word[15:8], previous_word[23:16]};
          tx_datak      <= 4'b0000;
          previous_word <= read_word[23:0];
          crc           <= lcrc_word(crc, read_word);
        end
        WORD_TLP_LCRC: begin
          tx_data  <= {lcrc[7:0], previous_word[7:0], previous_word[15:8], previous_word[23:16]};
          tx_datak <= 4'b0000;
        end
        WORD_TLP_END: begin
          tx_data  <= {END, lcrc[31:24], lcrc[23:16], lcrc[15:8]};
          tx_datak <= 4'b1000;
        end
        default: begin
          tx_data  <= '0;
          tx_datak <= '0;
        end
      endcase
    end
  end

  // TLP length, taken from DW0
  assign length_load = advance && !link_inactive && (word_kind == WORD_TLP_FIRST);

  psw_clock_gate u_gate_tlp_length (
    .clk         (pclk),
    .enable      (length_load),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      tlp_length <= '0;
    end else begin
      tlp_length <= decoded_length;
    end
  end

  // Decoded length to the planner and the replay engine
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      decoded_pending <= 1'b0;
    end else begin
      decoded_pending <= advance && !link_inactive && (word_kind == WORD_TLP_FIRST);
    end
  end

  assign tlp_decoded = decoded_pending;
  assign tlp_decoded_replay = packet_replay;
  assign tlp_decoded_next_seq = packet_next_seq;
  assign tlp_decoded_end = packet_start + {4'd0, tlp_length};

  // TLP being read, until the slot after its last read
  assign tlp_reading = (plan_state == PLAN_TLP);
  assign tlp_reading_start = packet_start;
  assign tlp_reading_seq = packet_seq;

  // Hazards
  tlp_too_long: assert property (@(posedge pclk) disable iff (!pclk_rst_n)
    !(advance && (word_kind == WORD_TLP_FIRST) && (decoded_words > {4'd0, MAX_TLP_WORDS})));

endmodule
