// Egress writer. It writes the granted TLP stream into the replay buffer
// through port A, one word per core_clk cycle at consecutive addresses, and
// commits a TLP at its last word by publishing the write count as a Gray
// code to pclk. Words and TLPs released by Acks come back as Gray counts and
// raise the space and entry limits that the top grants against.
module psw_egress_writer #(
  parameter int REPLAY_ENTRIES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_port_up,

  input  logic        eg_valid,
  input  logic        eg_sop,
  input  logic        eg_eop,
  input  logic [31:0] eg_data,
  output logic [10:0] eg_space_limit,
  output logic [7:0]  eg_entry_limit,

  output logic        write_en,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,

  output logic [10:0] commit_gray,
  input  logic [10:0] release_word_gray,
  input  logic [7:0]  release_tlp_gray
);

  import psw_tx_gray_pkg::*;

  logic        in_packet;
  logic        accept;
  logic        write_eop;
  logic [10:0] write_count;
  logic [10:0] release_word_sync;
  logic [7:0]  release_tlp_sync;
  logic [10:0] release_words;
  logic [7:0]  release_tlps;
  logic        commit_load;
  logic        commit_clk;

  // Stream acceptance
  // A word is written only inside a TLP whose first word arrived while the
  // port was up, so the tail of a TLP cut by a port-down is dropped too.
  assign accept = core_port_up && eg_valid && (eg_sop || in_packet);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_packet   <= 1'b0;
      write_count <= '0;
      write_en    <= 1'b0;
      write_eop   <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
    end else if (!core_port_up) begin
      in_packet   <= 1'b0;
      write_count <= '0;
      write_en    <= 1'b0;
      write_eop   <= 1'b0;
    end else begin
      write_en   <= accept;
      write_eop  <= accept && eg_eop;
      write_addr <= write_count[8:0];
      write_data <= eg_data;

      if (accept) begin
        write_count <= write_count + 11'd1;
        in_packet   <= !eg_eop;
      end
    end
  end

  // Commit in the cycle the macro stores the last word
  assign commit_load = !core_port_up || (write_en && write_eop);

  psw_clock_gate u_gate_commit_gray (
    .clk         (core_clk),
    .enable      (commit_load),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_gray <= '0;
    end else if (!core_port_up) begin
      commit_gray <= '0;
    end else begin
      commit_gray <= bin_to_gray(write_count);
    end
  end

  // Released counts from pclk
  psw_sync #(
    .WIDTH (11)
  ) u_release_word_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (release_word_gray),
    .q     (release_word_sync)
  );

  psw_sync #(
    .WIDTH (8)
  ) u_release_tlp_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (release_tlp_gray),
    .q     (release_tlp_sync)
  );

  assign release_words = gray_to_bin(release_word_sync);
  assign release_tlps = 8'(gray_to_bin({3'b000, release_tlp_sync}));

  // Limits
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eg_space_limit <= 11'd512;
      eg_entry_limit <= 8'(REPLAY_ENTRIES);
    end else if (!core_port_up) begin
      eg_space_limit <= 11'd512;
      eg_entry_limit <= 8'(REPLAY_ENTRIES);
    end else begin
      eg_space_limit <= 11'd512 + release_words;
      eg_entry_limit <= 8'(REPLAY_ENTRIES) + release_tlps;
    end
  end

  // Stream hazards
  no_sop_inside_tlp: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(core_port_up && eg_valid && eg_sop && in_packet));

endmodule
