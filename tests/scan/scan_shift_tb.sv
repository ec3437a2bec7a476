// Scan shift through every chain of the partition netlist, or of the top with SCAN_TOP
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int LENGTH_LIMIT = 1000;
  localparam int CYCLES = 2 * LENGTH_LIMIT + 200;
  localparam int MARKER_AT = 4;
  localparam bit [7:0] MARKER = 8'b1111_1010;

  logic scan_clk = 1'b0;
  logic resets_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] seen [CYCLES];
  int length [CHAINS];
  int errors = 0;

  // Design in shift mode
`ifdef SCAN_TOP
  redbud_psw dut (
    .core_clk(1'b0), .pclk0(1'b0), .pclk1(1'b0), .pclk2(1'b0), .pclk3(1'b0), .scan_clk(scan_clk),
    .core_rst_n(resets_n), .p0_rst_n(resets_n), .p1_rst_n(resets_n), .p2_rst_n(resets_n), .p3_rst_n(resets_n),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .p0_link_training(1'b0), .p0_link_up(1'b0), .p0_rx_valid(1'b0), .p0_tx_ready(1'b0),
    .p1_link_training(1'b0), .p1_link_up(1'b0), .p1_rx_valid(1'b0), .p1_tx_ready(1'b0),
    .p2_link_training(1'b0), .p2_link_up(1'b0), .p2_rx_valid(1'b0), .p2_tx_ready(1'b0),
    .p3_link_training(1'b0), .p3_link_up(1'b0), .p3_rx_valid(1'b0), .p3_tx_ready(1'b0),
    .p0_rx_data('0), .p0_rx_datak('0), .p0_rx_status('0),
    .p1_rx_data('0), .p1_rx_datak('0), .p1_rx_status('0),
    .p2_rx_data('0), .p2_rx_datak('0), .p2_rx_status('0),
    .p3_rx_data('0), .p3_rx_datak('0), .p3_rx_status('0),
    .p0_dl_up(), .p0_link_disable(), .p0_retrain_req(), .p0_tx_data(), .p0_tx_datak(),
    .p1_dl_up(), .p1_link_disable(), .p1_retrain_req(), .p1_tx_data(), .p1_tx_datak(),
    .p2_dl_up(), .p2_link_disable(), .p2_retrain_req(), .p2_tx_data(), .p2_tx_datak(),
    .p3_dl_up(), .p3_link_disable(), .p3_retrain_req(), .p3_tx_data(), .p3_tx_datak()
  );
`else
  // core_clk's scan mux is at the top's root, so the partition's core_clk pin carries scan_clk
  psw_port dut (
    .core_clk(scan_clk), .pclk(1'b0), .scan_clk(scan_clk),
    .core_rst_n(resets_n), .port_rst_n(resets_n),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cfg_link_disable(1'b0), .cfg_retrain(1'b0), .link_training(1'b0), .link_up(1'b0),
    .rx_valid(1'b0), .rx_data('0), .rx_datak('0), .rx_status('0), .tx_ready(1'b0),
    .eg_valid(1'b0), .eg_sop(1'b0), .eg_eop(1'b0), .eg_data('0),
    .ig_pop(1'b0), .ig_pop_cfg0(1'b0), .ig_pop_drop(1'b0), .ig_pop_dest('0), .ig_pop_type('0),
    .dl_up(), .link_disable(), .retrain_req(), .tx_data(), .tx_datak(),
    .fc_dl_up(), .fc_link_training(), .fc_cpld_limit(), .fc_cplh_limit(), .fc_infinite(),
    .fc_npd_limit(), .fc_nph_limit(), .fc_pd_limit(), .fc_ph_limit(),
    .eg_entry_limit(), .eg_space_limit(),
    .ig_valid(), .ig_sop(), .ig_eop(), .ig_data(), .ig_dest(), .ig_head_dw0(), .ig_head_dw2(),
    .ig_head_dw3(), .ig_head_older(), .ig_head_valid()
  );
`endif

  // 0011 repeated, with one marker that the pattern never contains
  function automatic bit stream_bit(int t);
    if (t >= MARKER_AT && t < MARKER_AT + 8)
      return MARKER[7 - (t - MARKER_AT)];
    return ((t / 2) % 2) == 1;
  endfunction

  function automatic string domain(int chain);
`ifdef SCAN_TOP
    if (chain < 8)
      return "top core_clk";
    return $sformatf("port %0d %s", (chain - 8) / 8, ((chain % 8) < 4) ? "pclk" : "core_clk");
`else
    return (chain < 4) ? "pclk" : "core_clk";
`endif
  endfunction

  // Length from the marker, then every bit after it
  function automatic void check_chain(int chain);
    int found = 0;
    int first_error = -1;
    int bad_bits = 0;

    length[chain] = -1;
    for (int t = MARKER_AT; t + 8 <= CYCLES; t++) begin
      bit match = 1'b1;
      for (int k = 0; k < 8; k++)
        if (seen[t + k][chain] !== MARKER[7 - k])
          match = 1'b0;
      if (match) begin
        found++;
        length[chain] = t - MARKER_AT;
      end
    end
    if (found != 1 || length[chain] < 1) begin
      $display("ERROR chain %0d (%s): marker seen %0d times at scan_out", chain, domain(chain), found);
      length[chain] = -1;
      errors++;
      return;
    end

    for (int t = length[chain]; t < CYCLES; t++)
      if (seen[t][chain] !== stream_bit(t - length[chain])) begin
        if (first_error < 0)
          first_error = t;
        bad_bits++;
      end
    if (bad_bits > 0) begin
      $display("ERROR chain %0d (%s): %0d of %0d bits differ, first at cycle %0d",
               chain, domain(chain), bad_bits, CYCLES - length[chain], first_error);
      errors++;
    end
    if (length[chain] > LENGTH_LIMIT) begin
      $display("ERROR chain %0d (%s): %0d flops, over the limit of %0d",
               chain, domain(chain), length[chain], LENGTH_LIMIT);
      errors++;
    end
    $display("chain %0d  %s  length %0d  bits checked %0d", chain, domain(chain), length[chain],
             CYCLES - length[chain]);
  endfunction

  initial begin
    automatic int flops = 0;
    automatic int total = 0;

    // Every domain reset once, through the bypass
    #100;
    resets_n = 1'b1;
    #100;

    // Shift, scan_in 1 ns after the edge as the tester drives it
    scan_watch::shifting = 1'b1;
    for (int t = 0; t < CYCLES; t++) begin
      #1;
      scan_in = {CHAINS{stream_bit(t)}};
      #18;
      seen[t] = scan_out;
      #1;
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
    end
    scan_watch::shifting = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
      if (length[chain] > 0)
        total += length[chain];
    end

    if (scan_watch::reset_hits != 0) begin
      $display("ERROR %0d flop resets seen during shift", scan_watch::reset_hits);
      errors++;
    end
    if ($value$plusargs("flops=%d", flops) && flops != total) begin
      $display("ERROR chains hold %0d flops, the netlist has %0d", total, flops);
      errors++;
    end
    $display("chains %0d  flops on chains %0d  netlist flops %0d  resets during shift %0d",
             CHAINS, total, flops, scan_watch::reset_hits);

    if (errors != 0) begin
      $display("SCAN FAIL %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
