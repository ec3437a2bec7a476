// Control outputs known once reset has acted, from an unknown start, on the partition or with SCAN_TOP the top
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RESET_ACTED = 8;
  localparam int RUN_CYCLES = 600;

  logic core_clk = 1'b0;
  logic [3:0] pclk = '0;
  logic resets_n = 1'bx;
  logic link_up = 1'b0;
  int errors = 0;
  bit checking = 1'b0;

  // Free-running clocks, each port at its own phase
  always #4 core_clk = ~core_clk;
  for (genvar port = 0; port < 4; port++) begin : pclk_gen
    initial begin
      #(1.3 + 0.9 * port);
      forever #4.001 pclk[port] = ~pclk[port];
    end
  end

`ifdef SCAN_TOP
  wire [3:0] dl_up;
  wire [3:0] link_disable;
  wire [3:0] retrain_req;
  wire [3:0] tx_datak [4];
  wire [39:0] scan_out;

  redbud_psw dut (
    .core_clk(core_clk), .pclk0(pclk[0]), .pclk1(pclk[1]), .pclk2(pclk[2]), .pclk3(pclk[3]),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .core_rst_n(resets_n), .p0_rst_n(resets_n), .p1_rst_n(resets_n), .p2_rst_n(resets_n), .p3_rst_n(resets_n),
    .p0_link_training(1'b0), .p0_link_up(link_up), .p0_rx_valid(1'b1), .p0_tx_ready(1'b1),
    .p1_link_training(1'b0), .p1_link_up(link_up), .p1_rx_valid(1'b1), .p1_tx_ready(1'b1),
    .p2_link_training(1'b0), .p2_link_up(link_up), .p2_rx_valid(1'b1), .p2_tx_ready(1'b1),
    .p3_link_training(1'b0), .p3_link_up(link_up), .p3_rx_valid(1'b1), .p3_tx_ready(1'b1),
    .p0_rx_data('0), .p0_rx_datak('0), .p0_rx_status('0),
    .p1_rx_data('0), .p1_rx_datak('0), .p1_rx_status('0),
    .p2_rx_data('0), .p2_rx_datak('0), .p2_rx_status('0),
    .p3_rx_data('0), .p3_rx_datak('0), .p3_rx_status('0),
    .p0_dl_up(dl_up[0]), .p0_link_disable(link_disable[0]), .p0_retrain_req(retrain_req[0]),
    .p1_dl_up(dl_up[1]), .p1_link_disable(link_disable[1]), .p1_retrain_req(retrain_req[1]),
    .p2_dl_up(dl_up[2]), .p2_link_disable(link_disable[2]), .p2_retrain_req(retrain_req[2]),
    .p3_dl_up(dl_up[3]), .p3_link_disable(link_disable[3]), .p3_retrain_req(retrain_req[3]),
    .p0_tx_datak(tx_datak[0]), .p1_tx_datak(tx_datak[1]), .p2_tx_datak(tx_datak[2]), .p3_tx_datak(tx_datak[3]),
    .p0_tx_data(), .p1_tx_data(), .p2_tx_data(), .p3_tx_data()
  );

  // Partition edge towards the top's arbiters and route units
  `define CHECK_EDGE(N) \
    check_known("u_port``N.ig_valid", dut.u_port``N.ig_valid); \
    check_known("u_port``N.ig_sop", dut.u_port``N.ig_sop); \
    check_known("u_port``N.ig_eop", dut.u_port``N.ig_eop); \
    check_known("u_port``N.ig_head_valid", dut.u_port``N.ig_head_valid); \
    check_known("u_port``N.ig_head_older", dut.u_port``N.ig_head_older); \
    check_known("u_port``N.fc_dl_up", dut.u_port``N.fc_dl_up); \
    check_known("u_port``N.fc_link_training", dut.u_port``N.fc_link_training); \
    check_known("u_port``N.fc_limits", {dut.u_port``N.fc_pd_limit, dut.u_port``N.fc_npd_limit, \
                dut.u_port``N.fc_cpld_limit, dut.u_port``N.fc_ph_limit, dut.u_port``N.fc_nph_limit}); \
    check_known("u_port``N.fc_cplh_limit", dut.u_port``N.fc_cplh_limit); \
    check_known("u_port``N.fc_infinite", dut.u_port``N.fc_infinite); \
    check_known("u_port``N.eg_limits", {dut.u_port``N.eg_entry_limit, dut.u_port``N.eg_space_limit});

  task automatic check_outputs();
    for (int port = 0; port < 4; port++) begin
      check_known($sformatf("p%0d_dl_up", port), dl_up[port]);
      check_known($sformatf("p%0d_link_disable", port), link_disable[port]);
      check_known($sformatf("p%0d_retrain_req", port), retrain_req[port]);
      check_known($sformatf("p%0d_tx_datak", port), tx_datak[port]);
    end
    check_known("scan_out", scan_out);
    `CHECK_EDGE(0)
    `CHECK_EDGE(1)
    `CHECK_EDGE(2)
    `CHECK_EDGE(3)
  endtask
`else
  wire dl_up, link_disable, retrain_req;
  wire [3:0] tx_datak;
  wire [7:0] scan_out;
  wire fc_dl_up, fc_link_training;
  wire [11:0] fc_pd_limit, fc_npd_limit, fc_cpld_limit;
  wire [7:0] fc_ph_limit, fc_nph_limit, fc_cplh_limit;
  wire [5:0] fc_infinite;
  wire [7:0] eg_entry_limit;
  wire [10:0] eg_space_limit;
  wire ig_valid, ig_sop, ig_eop;
  wire [2:0] ig_head_valid, ig_head_older;

  // Partition alone, quiet at its core_clk edge
  psw_port dut (
    .core_clk(core_clk), .pclk(pclk[0]), .scan_clk(1'b0),
    .core_rst_n(resets_n), .port_rst_n(resets_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .cfg_link_disable(1'b0), .cfg_retrain(1'b0), .link_training(1'b0), .link_up(link_up),
    .rx_valid(1'b1), .rx_data('0), .rx_datak('0), .rx_status('0), .tx_ready(1'b1),
    .eg_valid(1'b0), .eg_sop(1'b0), .eg_eop(1'b0), .eg_data('0),
    .ig_pop(1'b0), .ig_pop_cfg0(1'b0), .ig_pop_drop(1'b0), .ig_pop_dest('0), .ig_pop_type('0),
    .dl_up(dl_up), .link_disable(link_disable), .retrain_req(retrain_req), .tx_data(), .tx_datak(tx_datak),
    .fc_dl_up(fc_dl_up), .fc_link_training(fc_link_training),
    .fc_pd_limit(fc_pd_limit), .fc_npd_limit(fc_npd_limit), .fc_cpld_limit(fc_cpld_limit),
    .fc_ph_limit(fc_ph_limit), .fc_nph_limit(fc_nph_limit), .fc_cplh_limit(fc_cplh_limit),
    .fc_infinite(fc_infinite), .eg_entry_limit(eg_entry_limit), .eg_space_limit(eg_space_limit),
    .ig_valid(ig_valid), .ig_sop(ig_sop), .ig_eop(ig_eop), .ig_data(), .ig_dest(),
    .ig_head_dw0(), .ig_head_dw2(), .ig_head_dw3(), .ig_head_older(ig_head_older), .ig_head_valid(ig_head_valid)
  );

  task automatic check_outputs();
    check_known("dl_up", dl_up);
    check_known("link_disable", link_disable);
    check_known("retrain_req", retrain_req);
    check_known("tx_datak", tx_datak);
    check_known("scan_out", scan_out);
    check_known("fc_dl_up", fc_dl_up);
    check_known("fc_link_training", fc_link_training);
    check_known("fc_pd_limit", fc_pd_limit);
    check_known("fc_npd_limit", fc_npd_limit);
    check_known("fc_cpld_limit", fc_cpld_limit);
    check_known("fc_ph_limit", fc_ph_limit);
    check_known("fc_nph_limit", fc_nph_limit);
    check_known("fc_cplh_limit", fc_cplh_limit);
    check_known("fc_infinite", fc_infinite);
    check_known("eg_entry_limit", eg_entry_limit);
    check_known("eg_space_limit", eg_space_limit);
    check_known("ig_valid", ig_valid);
    check_known("ig_sop", ig_sop);
    check_known("ig_eop", ig_eop);
    check_known("ig_head_valid", ig_head_valid);
    check_known("ig_head_older", ig_head_older);
  endtask
`endif

  // One report for each output, at its first unknown value
  string reported [string];

  task automatic check_known(string name, logic [63:0] value);
    if (!$isunknown(value) || reported.exists(name))
      return;
    reported[name] = name;
    errors++;
    $display("ERROR %s unknown at %t", name, $realtime);
  endtask

  always @(negedge core_clk)
    if (checking)
      check_outputs();

  // Framing symbols on the PIPE show that the clocks reach the logic
  int framed_cycles = 0;

  always @(negedge core_clk)
`ifdef SCAN_TOP
    if (checking && (tx_datak[0] != 0 || tx_datak[1] != 0 || tx_datak[2] != 0 || tx_datak[3] != 0))
`else
    if (checking && tx_datak != 0)
`endif
      framed_cycles++;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    resets_n = 1'b0;
    repeat (RESET_ACTED) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTED) @(posedge core_clk);
    resets_n = 1'b1;
    repeat (16) @(posedge core_clk);
    link_up = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;
    checking = 1'b0;

    if (framed_cycles == 0) begin
      $display("ERROR no K symbol sent after the link came up");
      errors++;
    end
    $display("checked %0d core_clk cycles from %0d into reset, cycles with K symbols %0d, errors %0d",
             RESET_CYCLES - RESET_ACTED + 16 + RUN_CYCLES, RESET_ACTED, framed_cycles, errors);
    if (errors != 0) begin
      $display("RESET X FAIL");
      $error("control outputs unknown after reset");
    end
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
