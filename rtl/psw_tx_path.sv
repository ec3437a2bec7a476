// Transmit side of the port: egress writer, replay buffer, replay engine and framer
module psw_tx_path #(
  parameter int REPLAY_ENTRIES = 24
) (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic [3:0]  tx_datak,

  input  logic [1:0]  dl_state,
  input  logic        link_training,
  input  logic        rx_acknak_valid,
  input  logic        rx_acknak_nak,
  input  logic [11:0] rx_acknak_seq,
  input  logic        acknak_req,
  input  logic        acknak_req_nak,
  input  logic [11:0] acknak_req_seq,
  output logic        acknak_sent,
  input  logic        fc_req,
  input  logic [31:0] fc_req_dllp,
  output logic        fc_sent,
  output logic        retrain_request,

  input  logic        core_port_up,
  input  logic        eg_valid,
  input  logic        eg_sop,
  input  logic        eg_eop,
  input  logic [31:0] eg_data,
  output logic [10:0] eg_space_limit,
  output logic [7:0]  eg_entry_limit
);

  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        read_en;
  logic [8:0]  read_addr;
  logic [31:0] read_data;
  logic [10:0] commit_gray;
  logic [10:0] release_word_gray;
  logic [7:0]  release_tlp_gray;

  logic        offer_valid;
  logic        offer_replay;
  logic [10:0] offer_start;
  logic [11:0] offer_seq;
  logic        tlp_start;
  logic        tlp_decoded;
  logic        tlp_decoded_replay;
  logic [11:0] tlp_decoded_next_seq;
  logic [10:0] tlp_decoded_end;
  logic        tlp_reading;
  logic [10:0] tlp_reading_start;
  logic [11:0] tlp_reading_seq;

  psw_egress_writer #(
    .REPLAY_ENTRIES (REPLAY_ENTRIES)
  ) u_egress_writer (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .core_port_up      (core_port_up),
    .eg_valid          (eg_valid),
    .eg_sop            (eg_sop),
    .eg_eop            (eg_eop),
    .eg_data           (eg_data),
    .eg_space_limit    (eg_space_limit),
    .eg_entry_limit    (eg_entry_limit),
    .write_en          (write_en),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .commit_gray       (commit_gray),
    .release_word_gray (release_word_gray),
    .release_tlp_gray  (release_tlp_gray)
  );

  psw_sram_512x32 u_replay_buffer (
    .write_clk  (core_clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_clk   (pclk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  psw_replay_engine #(
    .REPLAY_ENTRIES (REPLAY_ENTRIES)
  ) u_replay_engine (
    .pclk               (pclk),
    .pclk_rst_n         (pclk_rst_n),
    .scan_en            (scan_en),
    .dl_state           (dl_state),
    .link_training      (link_training),
    .rx_acknak_valid    (rx_acknak_valid),
    .rx_acknak_nak      (rx_acknak_nak),
    .rx_acknak_seq      (rx_acknak_seq),
    .retrain_request    (retrain_request),
    .commit_gray        (commit_gray),
    .release_word_gray  (release_word_gray),
    .release_tlp_gray   (release_tlp_gray),
    .offer_valid        (offer_valid),
    .offer_replay       (offer_replay),
    .offer_start        (offer_start),
    .offer_seq          (offer_seq),
    .tlp_start          (tlp_start),
    .tlp_decoded        (tlp_decoded),
    .tlp_decoded_replay (tlp_decoded_replay),
    .tlp_decoded_next_seq    (tlp_decoded_next_seq),
    .tlp_decoded_end    (tlp_decoded_end),
    .tlp_reading        (tlp_reading),
    .tlp_reading_start  (tlp_reading_start),
    .tlp_reading_seq    (tlp_reading_seq)
  );

  psw_tx_framer u_tx_framer (
    .pclk               (pclk),
    .pclk_rst_n         (pclk_rst_n),
    .scan_en            (scan_en),
    .tx_ready           (tx_ready),
    .tx_data            (tx_data),
    .tx_datak           (tx_datak),
    .dl_state           (dl_state),
    .acknak_req         (acknak_req),
    .acknak_req_nak     (acknak_req_nak),
    .acknak_req_seq     (acknak_req_seq),
    .acknak_sent        (acknak_sent),
    .fc_req             (fc_req),
    .fc_req_dllp        (fc_req_dllp),
    .fc_sent            (fc_sent),
    .offer_valid        (offer_valid),
    .offer_replay       (offer_replay),
    .offer_start        (offer_start),
    .offer_seq          (offer_seq),
    .tlp_start          (tlp_start),
    .tlp_decoded        (tlp_decoded),
    .tlp_decoded_replay (tlp_decoded_replay),
    .tlp_decoded_next_seq    (tlp_decoded_next_seq),
    .tlp_decoded_end    (tlp_decoded_end),
    .tlp_reading        (tlp_reading),
    .tlp_reading_start  (tlp_reading_start),
    .tlp_reading_seq    (tlp_reading_seq),
    .read_en            (read_en),
    .read_addr          (read_addr),
    .read_data          (read_data)
  );

endmodule
