// Gated partition modules against their released forms, wired as in the port
module gating_cosim_port;

  timeunit 1ps;
  timeprecision 1ps;

  import psw_rx_pkg::*;

  longint unsigned cycles = 300000;
  longint unsigned port_cycles;
  longint unsigned core_cycles;
  int unsigned     reset_chance;
  int unsigned     port_half_period;
  logic            running = 1'b0;

  // Clocks
  // Core edges fall on multiples of 10 ps and port edges 5 ps off them, so the
  // two clocks never share an edge and the compare (1 ps after an edge) and the
  // stimulus (2 ps after) never meet one. The port clock drifts against the core
  // clock by its own period and a jitter of 10 ps per half cycle.
  logic core_clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever #4000 core_clk = !core_clk;
  end

  initial begin
    #(10 * $urandom_range(0, 799) + 5);
    forever begin
      pclk = !pclk;
      #(port_half_period + 10 * $urandom_range(0, 2) - 10);
    end
  end

  // Resets, as the port splits them
  logic pclk_rst_n = 1'b1;
  logic count_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  int unsigned pclk_resets;
  int unsigned count_resets;
  int unsigned core_resets;

  always @(negedge pclk_rst_n) if (running) pclk_resets++;
  always @(negedge count_rst_n) if (running) count_resets++;
  always @(negedge core_rst_n) if (running) core_resets++;

  // Link state and clears
  logic [1:0]  dl_state = DL_INACTIVE;
  logic        dl_up;
  logic        clear_counts;
  logic        fc_init1_done;
  logic        link_training;
  logic        core_up;
  logic        core_port_up;
  logic        core_clear;

  // Received TLPs
  logic        tlp_dw_valid;
  logic        tlp_dw_first;
  logic [31:0] tlp_dw;
  logic [11:0] tlp_seq;
  logic        tlp_end_valid;
  logic [1:0]  tlp_end_kind;

  // Received DLLPs
  logic        fc_valid;
  logic        fc_init1;
  logic        fc_init2;
  logic        fc_update;
  logic [1:0]  fc_type;
  logic [7:0]  fc_header;
  logic [11:0] fc_data;
  logic        rx_acknak_valid;
  logic        rx_acknak_nak;
  logic [11:0] rx_acknak_seq;

  // Transmit requests
  logic        tx_ready;
  logic        acknak_req;
  logic        acknak_req_nak;
  logic [11:0] acknak_req_seq;

  // Core side traffic
  logic        eg_valid;
  logic        eg_sop;
  logic        eg_eop;
  logic [31:0] eg_data;
  logic        pop;
  logic [1:0]  pop_type;
  logic        pop_drop;
  logic        pop_cfg0;
  logic [2:0]  pop_dest;

  // Outputs of the released copies, which feed the next module
  logic             tlp_done;
  logic             tlp_accept;
  logic             ack_event;
  logic             nak_event;
  logic [11:0]      ack_seq;
  logic             header_write_en;
  logic [7:0]       header_write_addr;
  logic [31:0]      header_write_data;
  logic             payload_write_en;
  logic [8:0]       payload_write_addr;
  logic [31:0]      payload_write_data;
  logic [2:0][5:0]  committed_gray;
  logic [11:0][5:0] stamp_non_posted;
  logic [18:0][5:0] stamp_completion;
  logic [2:0][5:0]  header_freed;
  logic [2:0][6:0]  block_freed;
  logic             header_read_en;
  logic [7:0]       header_read_addr;
  logic             payload_read_en;
  logic [8:0]       payload_read_addr;
  logic [2:0]       ig_head_valid;
  logic [2:0]       ig_head_older;
  logic [95:0]      ig_head_dw0;
  logic [95:0]      ig_head_dw2;
  logic [95:0]      ig_head_dw3;
  logic             ig_valid;
  logic             ig_sop;
  logic             ig_eop;
  logic [31:0]      ig_data;
  logic [2:0]       ig_dest;
  logic             ig_busy;
  logic [2:0][5:0]  header_freed_gray;
  logic [2:0][6:0]  block_freed_gray;
  logic             fc_req;
  logic [31:0]      fc_req_dllp;
  logic             fc_dl_up;
  logic             fc_link_training;
  logic [7:0]       fc_ph_limit;
  logic [11:0]      fc_pd_limit;
  logic [7:0]       fc_nph_limit;
  logic [11:0]      fc_npd_limit;
  logic [7:0]       fc_cplh_limit;
  logic [11:0]      fc_cpld_limit;
  logic [5:0]       fc_infinite;
  logic [10:0]      eg_space_limit;
  logic [7:0]       eg_entry_limit;
  logic             replay_write_en;
  logic [8:0]       replay_write_addr;
  logic [31:0]      replay_write_data;
  logic [10:0]      commit_gray;
  logic             retrain_request;
  logic [10:0]      release_word_gray;
  logic [7:0]       release_tlp_gray;
  logic             offer_valid;
  logic             offer_replay;
  logic [10:0]      offer_start;
  logic [11:0]      offer_seq;
  logic [31:0]      tx_data;
  logic [3:0]       tx_datak;
  logic             acknak_sent;
  logic             fc_sent;
  logic             tlp_start;
  logic             tlp_decoded;
  logic             tlp_decoded_replay;
  logic [11:0]      tlp_decoded_next_seq;
  logic [10:0]      tlp_decoded_end;
  logic             tlp_reading;
  logic [10:0]      tlp_reading_start;
  logic [11:0]      tlp_reading_seq;
  logic             replay_read_en;
  logic [8:0]       replay_read_addr;

  // SRAMs
  logic [31:0] header_memory [256];
  logic [31:0] payload_memory [512];
  logic [31:0] replay_memory [512];
  logic [31:0] header_read_data;
  logic [31:0] payload_read_data;
  logic [31:0] replay_read_data;

  always @(posedge pclk) begin
    if (header_write_en) header_memory[header_write_addr] <= header_write_data;
    if (payload_write_en) payload_memory[payload_write_addr] <= payload_write_data;
    if (replay_read_en) replay_read_data <= replay_memory[replay_read_addr];
  end

  always @(posedge core_clk) begin
    if (header_read_en) header_read_data <= header_memory[header_read_addr];
    if (payload_read_en) payload_read_data <= payload_memory[payload_read_addr];
    if (replay_write_en) replay_memory[replay_write_addr] <= replay_write_data;
  end

  // Inputs that one module takes from another
  // Each module's inputs from its neighbours come from the released neighbour,
  // or, while the module runs free, from random values in every cycle.
  typedef struct packed {
    logic             tlp_done;
    logic             tlp_accept;
    logic [2:0][5:0]  header_freed_gray;
    logic [2:0][6:0]  block_freed_gray;
  } write_links_t;

  typedef struct packed {
    logic             heads_enable;
    logic [2:0][5:0]  committed_gray;
    logic [11:0][5:0] stamp_non_posted;
    logic [18:0][5:0] stamp_completion;
    logic [31:0]      header_read_data;
    logic [31:0]      payload_read_data;
  } read_links_t;

  typedef struct packed {
    logic             fc_sent;
    logic [2:0][5:0]  header_freed;
    logic [2:0][6:0]  block_freed;
  } schedule_links_t;

  typedef struct packed {
    logic [10:0]      release_word_gray;
    logic [7:0]       release_tlp_gray;
  } egress_links_t;

  typedef struct packed {
    logic [10:0]      commit_gray;
    logic             tlp_start;
    logic             tlp_decoded;
    logic             tlp_decoded_replay;
    logic [11:0]      tlp_decoded_next_seq;
    logic [10:0]      tlp_decoded_end;
    logic             tlp_reading;
    logic [10:0]      tlp_reading_start;
    logic [11:0]      tlp_reading_seq;
  } replay_links_t;

  typedef struct packed {
    logic             fc_req;
    logic [31:0]      fc_req_dllp;
    logic             offer_valid;
    logic             offer_replay;
    logic [10:0]      offer_start;
    logic [11:0]      offer_seq;
    logic [31:0]      read_data;
  } framer_links_t;

  write_links_t    write_wired, write_random, write_links;
  read_links_t     read_wired, read_random, read_links;
  schedule_links_t schedule_wired, schedule_random, schedule_links;
  egress_links_t   egress_wired, egress_random, egress_links;
  replay_links_t   replay_wired, replay_random, replay_links;
  framer_links_t   framer_wired, framer_random, framer_links;

  logic write_free = 1'b0;
  logic read_free = 1'b0;
  logic schedule_free = 1'b0;
  logic egress_free = 1'b0;
  logic replay_free = 1'b0;
  logic framer_free = 1'b0;

  assign write_wired    = {tlp_done, tlp_accept, header_freed_gray, block_freed_gray};
  assign read_wired     = {fc_dl_up, committed_gray, stamp_non_posted, stamp_completion, header_read_data, payload_read_data};
  assign schedule_wired = {fc_sent, header_freed, block_freed};
  assign egress_wired   = {release_word_gray, release_tlp_gray};
  assign replay_wired   = {commit_gray, tlp_start, tlp_decoded, tlp_decoded_replay, tlp_decoded_next_seq,
                           tlp_decoded_end, tlp_reading, tlp_reading_start, tlp_reading_seq};
  assign framer_wired   = {fc_req, fc_req_dllp, offer_valid, offer_replay, offer_start, offer_seq, replay_read_data};

  assign write_links    = write_free ? write_random : write_wired;
  assign read_links     = read_free ? read_random : read_wired;
  assign schedule_links = schedule_free ? schedule_random : schedule_wired;
  assign egress_links   = egress_free ? egress_random : egress_wired;
  assign replay_links   = replay_free ? replay_random : replay_wired;
  assign framer_links   = framer_free ? framer_random : framer_wired;

  // Module pairs
  psw_rx_tlp_check_pair u_rx_tlp_check (
    .clk           (pclk),
    .rst_n         (pclk_rst_n),
    .dl_state      (dl_state),
    .tlp_dw_valid  (tlp_dw_valid),
    .tlp_dw_first  (tlp_dw_first),
    .tlp_dw        (tlp_dw),
    .tlp_seq       (tlp_seq),
    .tlp_end_valid (tlp_end_valid),
    .tlp_end_kind  (tlp_end_kind),
    .tlp_done      (tlp_done),
    .tlp_accept    (tlp_accept),
    .ack_event     (ack_event),
    .nak_event     (nak_event),
    .ack_seq       (ack_seq)
  );

  psw_ingress_write_pair u_ingress_write (
    .clk                (pclk),
    .rst_n              (pclk_rst_n),
    .count_rst_n        (count_rst_n),
    .clear_counts       (clear_counts),
    .tlp_dw_valid       (tlp_dw_valid),
    .tlp_dw_first       (tlp_dw_first),
    .tlp_dw             (tlp_dw),
    .tlp_done           (write_links.tlp_done),
    .tlp_accept         (write_links.tlp_accept),
    .header_freed_gray  (write_links.header_freed_gray),
    .block_freed_gray   (write_links.block_freed_gray),
    .header_write_en    (header_write_en),
    .header_write_addr  (header_write_addr),
    .header_write_data  (header_write_data),
    .payload_write_en   (payload_write_en),
    .payload_write_addr (payload_write_addr),
    .payload_write_data (payload_write_data),
    .committed_gray     (committed_gray),
    .stamp_non_posted   (stamp_non_posted),
    .stamp_completion   (stamp_completion),
    .header_freed       (header_freed),
    .block_freed        (block_freed)
  );

  psw_ingress_read_pair u_ingress_read (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .core_up           (core_up),
    .core_clear        (core_clear),
    .heads_enable      (read_links.heads_enable),
    .pop               (pop),
    .pop_type          (pop_type),
    .pop_drop          (pop_drop),
    .pop_cfg0          (pop_cfg0),
    .pop_dest          (pop_dest),
    .committed_gray    (read_links.committed_gray),
    .stamp_non_posted  (read_links.stamp_non_posted),
    .stamp_completion  (read_links.stamp_completion),
    .header_read_en    (header_read_en),
    .header_read_addr  (header_read_addr),
    .header_read_data  (read_links.header_read_data),
    .payload_read_en   (payload_read_en),
    .payload_read_addr (payload_read_addr),
    .payload_read_data (read_links.payload_read_data),
    .ig_head_valid     (ig_head_valid),
    .ig_head_older     (ig_head_older),
    .ig_head_dw0       (ig_head_dw0),
    .ig_head_dw2       (ig_head_dw2),
    .ig_head_dw3       (ig_head_dw3),
    .ig_valid          (ig_valid),
    .ig_sop            (ig_sop),
    .ig_eop            (ig_eop),
    .ig_data           (ig_data),
    .ig_dest           (ig_dest),
    .busy              (ig_busy),
    .header_freed_gray (header_freed_gray),
    .block_freed_gray  (block_freed_gray)
  );

  psw_fc_sched_pair u_fc_sched (
    .clk           (pclk),
    .rst_n         (pclk_rst_n),
    .dl_state      (dl_state),
    .fc_init1_done (fc_init1_done),
    .header_freed  (schedule_links.header_freed),
    .block_freed   (schedule_links.block_freed),
    .fc_sent       (schedule_links.fc_sent),
    .fc_req        (fc_req),
    .fc_req_dllp   (fc_req_dllp)
  );

  psw_credit_cross_pair u_credit_cross (
    .pclk             (pclk),
    .pclk_rst_n       (pclk_rst_n),
    .ring_rst_n       (count_rst_n),
    .clear_counts     (clear_counts),
    .dl_state         (dl_state),
    .dl_up            (dl_up),
    .fc_valid         (fc_valid),
    .fc_init1         (fc_init1),
    .fc_init2         (fc_init2),
    .fc_update        (fc_update),
    .fc_type          (fc_type),
    .fc_header        (fc_header),
    .fc_data          (fc_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_up          (core_up),
    .link_training    (link_training),
    .fc_dl_up         (fc_dl_up),
    .fc_link_training (fc_link_training),
    .fc_ph_limit      (fc_ph_limit),
    .fc_pd_limit      (fc_pd_limit),
    .fc_nph_limit     (fc_nph_limit),
    .fc_npd_limit     (fc_npd_limit),
    .fc_cplh_limit    (fc_cplh_limit),
    .fc_cpld_limit    (fc_cpld_limit),
    .fc_infinite      (fc_infinite)
  );

  psw_egress_writer_pair u_egress_writer (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_port_up      (core_port_up),
    .eg_valid          (eg_valid),
    .eg_sop            (eg_sop),
    .eg_eop            (eg_eop),
    .eg_data           (eg_data),
    .eg_space_limit    (eg_space_limit),
    .eg_entry_limit    (eg_entry_limit),
    .write_en          (replay_write_en),
    .write_addr        (replay_write_addr),
    .write_data        (replay_write_data),
    .commit_gray       (commit_gray),
    .release_word_gray (egress_links.release_word_gray),
    .release_tlp_gray  (egress_links.release_tlp_gray)
  );

  psw_replay_engine_pair u_replay_engine (
    .pclk                 (pclk),
    .pclk_rst_n           (pclk_rst_n),
    .dl_state             (dl_state),
    .link_training        (link_training),
    .rx_acknak_valid      (rx_acknak_valid),
    .rx_acknak_nak        (rx_acknak_nak),
    .rx_acknak_seq        (rx_acknak_seq),
    .retrain_request      (retrain_request),
    .commit_gray          (replay_links.commit_gray),
    .release_word_gray    (release_word_gray),
    .release_tlp_gray     (release_tlp_gray),
    .offer_valid          (offer_valid),
    .offer_replay         (offer_replay),
    .offer_start          (offer_start),
    .offer_seq            (offer_seq),
    .tlp_start            (replay_links.tlp_start),
    .tlp_decoded          (replay_links.tlp_decoded),
    .tlp_decoded_replay   (replay_links.tlp_decoded_replay),
    .tlp_decoded_next_seq (replay_links.tlp_decoded_next_seq),
    .tlp_decoded_end      (replay_links.tlp_decoded_end),
    .tlp_reading          (replay_links.tlp_reading),
    .tlp_reading_start    (replay_links.tlp_reading_start),
    .tlp_reading_seq      (replay_links.tlp_reading_seq)
  );

  psw_tx_framer_pair u_tx_framer (
    .pclk                 (pclk),
    .pclk_rst_n           (pclk_rst_n),
    .tx_ready             (tx_ready),
    .tx_data              (tx_data),
    .tx_datak             (tx_datak),
    .dl_state             (dl_state),
    .acknak_req           (acknak_req),
    .acknak_req_nak       (acknak_req_nak),
    .acknak_req_seq       (acknak_req_seq),
    .acknak_sent          (acknak_sent),
    .fc_req               (framer_links.fc_req),
    .fc_req_dllp          (framer_links.fc_req_dllp),
    .fc_sent              (fc_sent),
    .offer_valid          (framer_links.offer_valid),
    .offer_replay         (framer_links.offer_replay),
    .offer_start          (framer_links.offer_start),
    .offer_seq            (framer_links.offer_seq),
    .tlp_start            (tlp_start),
    .tlp_decoded          (tlp_decoded),
    .tlp_decoded_replay   (tlp_decoded_replay),
    .tlp_decoded_next_seq (tlp_decoded_next_seq),
    .tlp_decoded_end      (tlp_decoded_end),
    .tlp_reading          (tlp_reading),
    .tlp_reading_start    (tlp_reading_start),
    .tlp_reading_seq      (tlp_reading_seq),
    .read_en              (replay_read_en),
    .read_addr            (replay_read_addr),
    .read_data            (framer_links.read_data)
  );

  // Random helpers
  function automatic logic chance(int unsigned one_in);
    return $urandom_range(0, one_in - 1) == 0;
  endfunction

  function automatic logic [1023:0] random_bits();
    logic [1023:0] bits;
    for (int word = 0; word < 32; word++) begin
      bits[32 * word +: 32] = $urandom;
    end
    return bits;
  endfunction

  // Stays the same, or with the given chance takes the other value
  function automatic logic dwell(logic value, int unsigned leave_high, int unsigned leave_low);
    return value ? !chance(leave_high) : chance(leave_low);
  endfunction

  // First doubleword of a TLP: format, type, digest and length
  function automatic logic [31:0] first_word(output int unsigned words);
    logic [2:0]  format;
    logic [4:0]  kind;
    logic [9:0]  length;
    logic        digest;
    int unsigned pick;

    pick   = $urandom_range(0, 99);
    format = 3'($urandom_range(0, 3));
    length = 10'($urandom_range(1, 12));
    if (chance(10)) length = 10'($urandom_range(1, 64));
    if (pick < 40) begin
      kind   = 5'b00000;
      format = {1'b0, 1'b1, format[0]};
    end else if (pick < 60) begin
      kind   = 5'b00000;
      format = {1'b0, 1'b0, format[0]};
    end else if (pick < 70) begin
      kind   = {4'b0010, 1'($urandom)};
      format = {1'b0, format[1], 1'b0};
      length = 10'd1;
    end else if (pick < 92) begin
      kind   = 5'b01010;
      format = {1'b0, format[1], 1'b0};
    end else if (pick < 96) begin
      kind   = {2'b10, 3'($urandom)};
      format = {1'b0, format[1], 1'b1};
    end else begin
      kind   = 5'($urandom);
      format = 3'($urandom);
      length = 10'($urandom);
    end
    digest = chance(8);
    words = (format[0] ? 4 : 3) + (format[1] ? ((length == 0) ? 1024 : int'(length)) : 0) + int'(digest);
    return {format, kind, 1'b0, 3'($urandom), 4'($urandom), digest, 1'($urandom), 2'($urandom), 2'($urandom), length};
  endfunction

  function automatic logic [31:0] lcrc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    next = crc;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      next = psw_crc_pkg::lcrc_byte(next, word[8 * byte_index +: 8]);
    end
    return next;
  endfunction

  // Receive stream
  // TLPs come with a good LCRC and the expected sequence number most of the time,
  // so that the checker accepts them and the writer commits them.
  logic [31:0] receive_words [$];
  logic [1:0]  receive_end_kind;
  logic        receive_end_due;
  int unsigned receive_index;
  int unsigned receive_gap;

  task automatic build_received_tlp();
    logic [31:0] word;
    logic [31:0] crc;
    int unsigned words;
    int unsigned pick;

    receive_words.delete();
    tlp_seq = u_rx_tlp_check.u_released.next_rcv_seq;
    if (chance(10)) tlp_seq = tlp_seq - 12'($urandom_range(1, 3));
    if (chance(50)) tlp_seq = 12'($urandom);
    word = first_word(words);
    if (words > 80) words = $urandom_range(1, 80);
    if (chance(50)) words = $urandom_range(1, 2);
    crc = psw_crc_pkg::lcrc_byte(psw_crc_pkg::lcrc_byte(32'hFFFF_FFFF, {4'h0, tlp_seq[11:8]}), tlp_seq[7:0]);
    for (int index = 0; index < words; index++) begin
      receive_words.push_back(word);
      crc = lcrc_word(crc, word);
      word = $urandom;
    end

    pick = $urandom_range(0, 99);
    receive_end_kind = END_GOOD;
    crc = ~crc;
    if (pick < 4) begin
      receive_end_kind = END_NULLIFIED;
      crc = ~crc;
    end else if (pick < 7) begin
      receive_end_kind = END_ERROR;
    end else if (pick < 11) begin
      crc = $urandom;
    end
    receive_words.push_back({crc[7:0], crc[15:8], crc[23:16], crc[31:24]});
  endtask

  task automatic drive_receive();
    tlp_dw_valid  = 1'b0;
    tlp_dw_first  = 1'b0;
    tlp_end_valid = 1'b0;
    tlp_end_kind  = END_GOOD;
    tlp_dw        = $urandom;
    if (receive_end_due) begin
      tlp_end_valid   = 1'b1;
      tlp_end_kind    = receive_end_kind;
      receive_end_due = 1'b0;
    end else if (receive_words.size() != 0) begin
      if (!chance(12)) begin
        tlp_dw_valid = 1'b1;
        tlp_dw_first = (receive_index == 0);
        tlp_dw       = receive_words.pop_front();
        receive_index++;
        if (receive_words.size() == 0) begin
          if (chance(2)) begin
            tlp_end_valid = 1'b1;
            tlp_end_kind  = receive_end_kind;
          end else begin
            receive_end_due = 1'b1;
          end
          receive_gap = $urandom_range(3, 12);
        end
      end
    end else if (receive_gap != 0) begin
      receive_gap--;
    end else if (dl_state != DL_INACTIVE) begin
      build_received_tlp();
      receive_index = 0;
    end
    if (chance(5000)) tlp_end_valid = 1'b1;
  endtask

  // Received DLLPs: credits and Acks
  task automatic drive_dllps();
    logic [11:0] ackd;
    logic [5:0]  outstanding;

    fc_valid  = chance(6);
    fc_init1  = 1'b0;
    fc_init2  = 1'b0;
    fc_update = 1'b0;
    case ($urandom_range(0, 9))
      0, 1, 2: if (dl_state == DL_INIT) fc_init1 = 1'b1; else fc_update = 1'b1;
      3, 4:    if (dl_state == DL_INIT) fc_init2 = 1'b1; else fc_update = 1'b1;
      9:       {fc_init1, fc_init2, fc_update} = 3'($urandom);
      default: fc_update = 1'b1;
    endcase
    fc_type   = chance(8) ? 2'd3 : 2'($urandom_range(0, 2));
    fc_header = chance(10) ? 8'd0 : 8'($urandom);
    fc_data   = chance(10) ? 12'd0 : 12'($urandom);

    ackd        = u_replay_engine.u_released.ackd_seq;
    outstanding = u_replay_engine.u_released.outstanding;
    rx_acknak_valid = !rx_acknak_valid && chance(8);
    rx_acknak_nak   = chance(8);
    rx_acknak_seq   = ackd + 12'($urandom_range(0, int'(outstanding) + 1));
    if (chance(10)) rx_acknak_seq = 12'($urandom);
  endtask

  // Transmit side requests
  logic acknak_sent_seen;

  always @(negedge pclk) acknak_sent_seen = acknak_sent;

  task automatic drive_transmit();
    tx_ready = chance(200) ? 1'b0 : (tx_ready ? !chance(16) : !chance(3));
    if (acknak_req && acknak_sent_seen) begin
      acknak_req = 1'b0;
    end
    if (!acknak_req && chance(60)) begin
      acknak_req     = 1'b1;
      acknak_req_nak = chance(6);
      acknak_req_seq = ack_seq;
    end
    if (chance(20000)) acknak_req = !acknak_req;
  endtask

  // Link state
  logic [1:0] dl_state_before;

  task automatic drive_link();
    dl_state_before = dl_state;
    case (dl_state)
      DL_INACTIVE: if (chance(40)) dl_state = DL_INIT;
      DL_INIT:     if (chance(60)) dl_state = DL_ACTIVE; else if (chance(3000)) dl_state = DL_INACTIVE;
      DL_ACTIVE:   if (chance(15000)) dl_state = DL_INACTIVE;
      default:     if (chance(20)) dl_state = DL_INACTIVE;
    endcase
    if (chance(200000)) dl_state = 2'd3;
    dl_up = (dl_state == DL_ACTIVE) ^ chance(20000);
    clear_counts = ((dl_state == DL_INACTIVE) && (dl_state_before != DL_INACTIVE)) || chance(8000);
    fc_init1_done = (dl_state == DL_INIT) ? (fc_init1_done || chance(20)) : (dl_state == DL_ACTIVE);
    link_training = dwell(link_training, 300, 3000);
  endtask

  // Core side state
  task automatic drive_core_state();
    logic up_before;

    up_before    = core_up;
    core_up      = dwell(core_up, 12000, 40);
    core_port_up = core_up && dwell(core_port_up, 10000, 30);
    core_clear   = (up_before && !core_up) || chance(10000);
  endtask

  // Egress stream, granted only into free replay space as the arbiter does
  logic [10:0] granted_words;
  logic [7:0]  granted_tlps;
  int unsigned egress_words;
  int unsigned egress_wait;

  task automatic drive_egress();
    logic [31:0] word;
    int unsigned words;

    if (!core_port_up || !core_rst_n) begin
      granted_words = '0;
      granted_tlps  = '0;
      egress_words  = 0;
    end
    eg_valid = 1'b0;
    eg_sop   = 1'b0;
    eg_eop   = 1'b0;
    eg_data  = $urandom;
    if (egress_words != 0) begin
      if (!chance(10)) begin
        eg_valid = 1'b1;
        egress_words--;
        eg_eop = (egress_words == 0);
      end
    end else if (chance(4)) begin
      word = first_word(words);
      if (words > 69) begin
        word[9:0] = 10'($urandom_range(1, 60));
        words = (word[29] ? 4 : 3) + int'(word[9:0]) + int'(word[15]);
      end
      egress_wait++;
      if ((11'(eg_space_limit - granted_words) >= 11'(words) && 8'(eg_entry_limit - granted_tlps) != 8'd0)
          || egress_wait > 3000) begin
        egress_wait   = 0;
        granted_words = granted_words + 11'(words);
        granted_tlps  = granted_tlps + 8'd1;
        eg_valid      = 1'b1;
        eg_sop        = 1'b1;
        eg_data       = word;
        egress_words  = words - 1;
        eg_eop        = (egress_words == 0);
      end
    end
    if (chance(20000)) {eg_valid, eg_sop, eg_eop} = 3'($urandom);
  endtask

  // Pops of presented heads, never into a running stream
  task automatic drive_pops();
    pop      = 1'b0;
    pop_type = 2'($urandom_range(0, 2));
    pop_drop = chance(6);
    pop_cfg0 = chance(4);
    pop_dest = 3'($urandom);
    if (ig_head_valid[pop_type] && !ig_busy && chance(4)) pop = 1'b1;
    if (chance(20000)) pop = 1'b1;
  endtask

  // Neighbour links, each running free now and then
  task automatic drive_port_links();
    logic [1023:0] bits;

    write_free    = dwell(write_free, 2000, 20000);
    schedule_free = dwell(schedule_free, 2000, 20000);
    replay_free   = dwell(replay_free, 2000, 20000);
    framer_free   = dwell(framer_free, 2000, 20000);
    bits            = random_bits();
    write_random    = bits[$bits(write_links_t) - 1:0];
    bits            = random_bits();
    schedule_random = bits[$bits(schedule_links_t) - 1:0];
    bits            = random_bits();
    replay_random   = bits[$bits(replay_links_t) - 1:0];
    bits            = random_bits();
    framer_random   = bits[$bits(framer_links_t) - 1:0];
  endtask

  task automatic drive_core_links();
    logic [1023:0] bits;

    read_free   = dwell(read_free, 2000, 20000);
    egress_free = dwell(egress_free, 2000, 20000);
    bits          = random_bits();
    read_random   = bits[$bits(read_links_t) - 1:0];
    bits          = random_bits();
    egress_random = bits[$bits(egress_links_t) - 1:0];
  endtask

  // Resets at random times, asserted for a few cycles
  function automatic logic next_reset(logic reset_n);
    if (!running) return reset_n;
    if (reset_n) return !chance(reset_chance);
    return chance(3);
  endfunction

  // Clears seen by each module while out of reset
  longint unsigned check_clears;
  longint unsigned write_clears;
  longint unsigned read_clears;
  longint unsigned schedule_clears;
  longint unsigned cross_clears;
  longint unsigned egress_clears;
  longint unsigned replay_clears;
  longint unsigned framer_clears;

  task automatic compare_all(string clock, longint unsigned cycle);
    u_rx_tlp_check.compare(clock, cycle);
    u_ingress_write.compare(clock, cycle);
    u_ingress_read.compare(clock, cycle);
    u_fc_sched.compare(clock, cycle);
    u_credit_cross.compare(clock, cycle);
    u_egress_writer.compare(clock, cycle);
    u_replay_engine.compare(clock, cycle);
    u_tx_framer.compare(clock, cycle);
  endtask

  always @(posedge pclk) begin
    #1;
    port_cycles++;
    compare_all("pclk", port_cycles);
    if (pclk_rst_n && dl_state == DL_INACTIVE) begin
      check_clears++;
      schedule_clears++;
      replay_clears++;
      framer_clears++;
    end
    if (count_rst_n && clear_counts) begin
      write_clears++;
      cross_clears++;
    end

    #1;
    drive_link();
    drive_receive();
    drive_dllps();
    drive_transmit();
    drive_port_links();
    pclk_rst_n  = next_reset(pclk_rst_n);
    count_rst_n = next_reset(count_rst_n);
  end

  always @(posedge core_clk) begin
    #1;
    core_cycles++;
    compare_all("core_clk", core_cycles);
    if (core_rst_n && core_clear) read_clears++;
    if (core_rst_n && !core_up) cross_clears++;
    if (core_rst_n && !core_port_up) egress_clears++;

    #1;
    drive_core_state();
    drive_egress();
    drive_pops();
    drive_core_links();
    core_rst_n = next_reset(core_rst_n);
  end

  // Figures and verdict
  logic passed = 1'b1;

  initial begin
    int unsigned     seed_half_periods [6] = '{3970, 3980, 3990, 4010, 4020, 4030};

    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    reset_chance     = (cycles > 16000) ? int'(cycles / 16) : 1000;
    port_half_period = seed_half_periods[$urandom_range(0, 5)];
    port_cycles      = 0;
    core_cycles      = 0;
    {pclk_resets, count_resets, core_resets} = '0;
    {check_clears, write_clears, read_clears, schedule_clears} = '0;
    {cross_clears, egress_clears, replay_clears, framer_clears} = '0;
    for (int address = 0; address < 512; address++) begin
      payload_memory[address] = $urandom;
      replay_memory[address]  = $urandom;
      if (address < 256) header_memory[address] = $urandom;
    end
    {core_up, core_port_up, core_clear, link_training, fc_init1_done, tx_ready, acknak_req} = '0;
    {granted_words, granted_tlps, egress_words, egress_wait, receive_gap} = '0;
    receive_end_due = 1'b0;
    receive_index   = 0;
    // A reset that is low from time 0 never falls, and the gated banks would miss it
    #1;
    pclk_rst_n  = 1'b0;
    count_rst_n = 1'b0;
    core_rst_n  = 1'b0;
    drive_link();
    drive_receive();
    drive_dllps();
    drive_core_state();
    drive_egress();
    drive_pops();
    drive_port_links();
    drive_core_links();
    repeat (3) @(posedge core_clk);
    #3;
    pclk_rst_n  = 1'b1;
    count_rst_n = 1'b1;
    core_rst_n  = 1'b1;
    running     = 1'b1;

    wait (port_cycles >= cycles);
    #2;
    $display("RUN pclk half period %0d ps pclk cycles %0d core_clk cycles %0d", port_half_period, port_cycles,
             core_cycles);
    $display("RUN resets pclk_rst_n %0d count_rst_n %0d core_rst_n %0d", pclk_resets, count_resets, core_resets);
    figure("psw_rx_tlp_check", "u_rx_tlp_check", port_cycles, u_rx_tlp_check.mismatches, u_rx_tlp_check.compares,
           check_clears, pclk_resets);
    figure("psw_ingress_write", "u_ingress_write", port_cycles, u_ingress_write.mismatches, u_ingress_write.compares,
           write_clears, pclk_resets + count_resets);
    figure("psw_ingress_read", "u_ingress_read", core_cycles, u_ingress_read.mismatches, u_ingress_read.compares,
           read_clears, core_resets);
    figure("psw_fc_sched", "u_fc_sched", port_cycles, u_fc_sched.mismatches, u_fc_sched.compares, schedule_clears,
           pclk_resets);
    figure("psw_credit_cross", "u_credit_cross", port_cycles, u_credit_cross.mismatches, u_credit_cross.compares,
           cross_clears, pclk_resets + count_resets + core_resets);
    figure("psw_egress_writer", "u_egress_writer", core_cycles, u_egress_writer.mismatches, u_egress_writer.compares,
           egress_clears, core_resets);
    figure("psw_replay_engine", "u_replay_engine", port_cycles, u_replay_engine.mismatches, u_replay_engine.compares,
           replay_clears, pclk_resets);
    figure("psw_tx_framer", "u_tx_framer", port_cycles, u_tx_framer.mismatches, u_tx_framer.compares, framer_clears,
           pclk_resets);
    if (!passed) begin
      $display("COSIM FAIL");
      $fatal(1);
    end
    $display("COSIM PASS");
    $finish;
  end

  // One line per module: every gate must have opened and closed, the clear
  // terms and a reset must have been seen, and no value may differ
  task automatic figure(string name, string pair, longint unsigned clock_cycles, int unsigned mismatches,
                        longint unsigned compares, longint unsigned clears, int unsigned resets);
    int              gates;
    longint unsigned openings;
    longint unsigned fewest_open;
    longint unsigned fewest_closed;

    gating_gates::figures({".", pair, ".u_gated."}, gates, openings, fewest_open, fewest_closed);
    gating_gates::list_stuck({".", pair, ".u_gated."});
    $write("FIGURE module %s cycles %0d compares %0d gates %0d openings %0d ", name, clock_cycles, compares, gates,
           openings);
    $display("fewest_open %0d fewest_closed %0d clears %0d resets %0d mismatches %0d", fewest_open, fewest_closed,
             clears, resets, mismatches);
    if (mismatches != 0 || gates == 0 || fewest_open == 0 || fewest_closed == 0 || clears == 0 || resets == 0) begin
      passed = 1'b0;
    end
  endtask

endmodule
