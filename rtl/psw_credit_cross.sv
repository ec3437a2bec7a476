// Credit crossing. Each received InitFC or UpdateFC is written on pclk into
// the next entry of a four-entry ring for its type, and the ring's Gray
// index advances in the same cycle. The core side synchronizes the index
// and captures the entry it points at into the fc_ limit registers. An
// entry is rewritten only after three more writes of its type, at least
// six pclk cycles later, so it is still while the core side captures it.
module psw_credit_cross (
  input  logic       pclk,
  input  logic       pclk_rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       clear_counts,
  input  logic [1:0] dl_state,
  input  logic       dl_up,
  input  logic       fc_valid,
  input  logic       fc_init1,
  input  logic       fc_init2,
  input  logic       fc_update,
  input  logic [1:0] fc_type,
  input  logic [7:0] fc_header,
  input  logic [11:0] fc_data,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_up,
  input  logic       link_training,
  output logic       fc_dl_up,
  output logic       fc_link_training,
  output logic [7:0] fc_ph_limit,
  output logic [11:0] fc_pd_limit,
  output logic [7:0] fc_nph_limit,
  output logic [11:0] fc_npd_limit,
  output logic [7:0] fc_cplh_limit,
  output logic [11:0] fc_cpld_limit,
  output logic [5:0] fc_infinite
);

  import psw_rx_pkg::*;

  // entry: header infinite, data infinite, header limit, data limit
  logic [2:0][3:0][21:0] ring;
  logic [2:0][1:0]       write_index;
  logic [2:0][1:0]       write_gray;
  logic [2:0]            recorded;

  logic [2:0][21:0]      current_entry;
  logic [2:0][21:0]      new_entry;
  logic [2:0]            write_entry;

  logic [2:0][1:0]       index_sync;
  logic [2:0][1:0]       index_seen;
  logic [2:0][21:0]      captured;
  logic                  dl_up_sync;

  function automatic logic [1:0] gray_to_binary(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  // pclk side: which type is written and with what
  always_comb begin
    for (int queue = 0; queue < 3; queue++) begin
      current_entry[queue] = ring[queue][write_index[queue]];
      write_entry[queue] = 1'b0;
      new_entry[queue] = current_entry[queue];
      if (fc_valid && (fc_type == queue[1:0])) begin
        if ((fc_init1 || fc_init2) && (dl_state == DL_INIT) && !recorded[queue]) begin
          write_entry[queue] = 1'b1;
          new_entry[queue] = {fc_header == 8'd0, fc_data == 12'd0, fc_header, fc_data};
        end else if (fc_update && recorded[queue]) begin
          write_entry[queue] = 1'b1;
          new_entry[queue][19:12] = current_entry[queue][21] ? current_entry[queue][19:12] : fc_header;
          new_entry[queue][11:0] = current_entry[queue][20] ? current_entry[queue][11:0] : fc_data;
        end
      end
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      recorded <= '0;
    end else if (dl_state == DL_INACTIVE) begin
      recorded <= '0;
    end else begin
      recorded <= recorded | write_entry;
    end
  end

  // The ring and its index are reset by the core reset only and cleared in
  // the handshake, so a port reset never moves an index the core samples.
  always_ff @(posedge pclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_index <= '0;
      write_gray <= '0;
    end else if (clear_counts) begin
      write_index <= '0;
      write_gray <= '0;
    end else begin
      for (int queue = 0; queue < 3; queue++) begin
        if (write_entry[queue]) begin
          write_index[queue] <= write_index[queue] + 2'd1;
          write_gray[queue] <= (write_index[queue] + 2'd1) ^ ((write_index[queue] + 2'd1) >> 1);
        end
      end
    end
  end

  // One gate per ring entry. The enable passes the DLLP's CRC check,
  // because the ring is written in the cycle the DLLP is checked.
  for (genvar queue = 0; queue < 3; queue++) begin : g_ring
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic load;
      logic gated_clk;

      assign load = clear_counts || (write_entry[queue] && (write_index[queue] + 2'd1 == 2'(entry)));

      psw_clock_gate u_gate_ring (
        .clk         (pclk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          ring[queue][entry] <= '0;
        end else if (clear_counts) begin
          ring[queue][entry] <= '0;
        end else begin
          ring[queue][entry] <= new_entry[queue];
        end
      end
    end
  end

  // core side
  psw_sync #(.WIDTH(6)) u_index_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (index_sync)
  );

  psw_sync #(.WIDTH(1)) u_dl_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (dl_up),
    .q     (dl_up_sync)
  );

  psw_sync #(.WIDTH(1)) u_training_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_training),
    .q     (fc_link_training)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fc_dl_up <= 1'b0;
    end else if (!core_up) begin
      fc_dl_up <= 1'b0;
    end else begin
      fc_dl_up <= dl_up_sync;
    end
  end

  // each type's capture is clocked only when its synchronized index moves
  for (genvar queue = 0; queue < 3; queue++) begin : g_capture
    logic load;
    logic gated_clk;

    assign load = !core_up || (index_sync[queue] != index_seen[queue]);

    psw_clock_gate u_gate_captured (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        index_seen[queue] <= '0;
        captured[queue] <= '0;
      end else if (!core_up) begin
        index_seen[queue] <= '0;
        captured[queue] <= '0;
      end else begin
        index_seen[queue] <= index_sync[queue];
        captured[queue] <= ring[queue][gray_to_binary(index_sync[queue])];
      end
    end
  end

  assign fc_ph_limit = captured[0][19:12];
  assign fc_pd_limit = captured[0][11:0];
  assign fc_nph_limit = captured[1][19:12];
  assign fc_npd_limit = captured[1][11:0];
  assign fc_cplh_limit = captured[2][19:12];
  assign fc_cpld_limit = captured[2][11:0];
  assign fc_infinite = {captured[2][20], captured[2][21], captured[1][20], captured[1][21], captured[0][20], captured[0][21]};

endmodule
