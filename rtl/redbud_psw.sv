// Top level of Redbud-PSW: the four port partitions and the switching logic
// of the north band, in one core_clk domain.
module redbud_psw (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        p0_rst_n,
  input  logic        p1_rst_n,
  input  logic        p2_rst_n,
  input  logic        p3_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0] scan_out,

  input  logic        p0_link_up,
  input  logic        p0_link_training,
  output logic        p0_dl_up,
  output logic        p0_link_disable,
  output logic        p0_retrain_req,

  input  logic        p1_link_up,
  input  logic        p1_link_training,
  output logic        p1_dl_up,
  output logic        p1_link_disable,
  output logic        p1_retrain_req,

  input  logic        p2_link_up,
  input  logic        p2_link_training,
  output logic        p2_dl_up,
  output logic        p2_link_disable,
  output logic        p2_retrain_req,

  input  logic        p3_link_up,
  input  logic        p3_link_training,
  output logic        p3_dl_up,
  output logic        p3_link_disable,
  output logic        p3_retrain_req,

  input  logic        pclk0,
  input  logic [31:0] p0_rx_data,
  input  logic [3:0]  p0_rx_datak,
  input  logic        p0_rx_valid,
  input  logic [2:0]  p0_rx_status,
  input  logic        p0_tx_ready,
  output logic [31:0] p0_tx_data,
  output logic [3:0]  p0_tx_datak,

  input  logic        pclk1,
  input  logic [31:0] p1_rx_data,
  input  logic [3:0]  p1_rx_datak,
  input  logic        p1_rx_valid,
  input  logic [2:0]  p1_rx_status,
  input  logic        p1_tx_ready,
  output logic [31:0] p1_tx_data,
  output logic [3:0]  p1_tx_datak,

  input  logic        pclk2,
  input  logic [31:0] p2_rx_data,
  input  logic [3:0]  p2_rx_datak,
  input  logic        p2_rx_valid,
  input  logic [2:0]  p2_rx_status,
  input  logic        p2_tx_ready,
  output logic [31:0] p2_tx_data,
  output logic [3:0]  p2_tx_datak,

  input  logic        pclk3,
  input  logic [31:0] p3_rx_data,
  input  logic [3:0]  p3_rx_datak,
  input  logic        p3_rx_valid,
  input  logic [2:0]  p3_rx_status,
  input  logic        p3_tx_ready,
  output logic [31:0] p3_tx_data,
  output logic [3:0]  p3_tx_datak
);

  // Core clock and reset
  logic core_clk_root;
  logic core_rst_sync_n;

  psw_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  psw_reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // Partition interfaces
  logic [3:0][2:0]  ig_head_valid;
  logic [3:0][2:0]  ig_head_older;
  logic [3:0][95:0] ig_head_dw0;
  logic [3:0][95:0] ig_head_dw2;
  logic [3:0][95:0] ig_head_dw3;
  logic [3:0]       ig_pop;
  logic [3:0][1:0]  ig_pop_type;
  logic [3:0]       ig_pop_drop;
  logic [3:0]       ig_pop_cfg0;
  logic [3:0][2:0]  ig_pop_dest;
  logic [3:0]       ig_valid;
  logic [3:0]       ig_sop;
  logic [3:0]       ig_eop;
  logic [3:0][31:0] ig_data;
  logic [3:0][2:0]  ig_dest;
  logic [3:0]       eg_valid;
  logic [3:0]       eg_sop;
  logic [3:0]       eg_eop;
  logic [3:0][31:0] eg_data;
  logic [3:0][10:0] eg_space_limit;
  logic [3:0][7:0]  eg_entry_limit;
  logic [3:0]       fc_dl_up;
  logic [3:0]       fc_link_training;
  logic [3:0][7:0]  fc_ph_limit;
  logic [3:0][11:0] fc_pd_limit;
  logic [3:0][7:0]  fc_nph_limit;
  logic [3:0][11:0] fc_npd_limit;
  logic [3:0][7:0]  fc_cplh_limit;
  logic [3:0][11:0] fc_cpld_limit;
  logic [3:0][5:0]  fc_infinite;
  logic [3:0]       cfg_link_disable;
  logic [3:0]       cfg_retrain;
  logic [3:0][7:0]  port_scan_out;

  // Scan chains 0 to 7 belong to the top and are stitched after placement
  assign scan_out[7:0] = 8'd0;

  assign scan_out[15:8] = port_scan_out[0] & {8{scan_mode}};
  assign scan_out[23:16] = port_scan_out[1] & {8{scan_mode}};
  assign scan_out[31:24] = port_scan_out[2] & {8{scan_mode}};
  assign scan_out[39:32] = port_scan_out[3] & {8{scan_mode}};

  psw_port u_port0 (
    .pclk             (pclk0),
    .rx_data          (p0_rx_data),
    .rx_datak         (p0_rx_datak),
    .rx_valid         (p0_rx_valid),
    .rx_status        (p0_rx_status),
    .tx_ready         (p0_tx_ready),
    .tx_data          (p0_tx_data),
    .tx_datak         (p0_tx_datak),
    .core_clk         (core_clk_root),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_sync_n),
    .port_rst_n       (p0_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (port_scan_out[0]),
    .link_up          (p0_link_up),
    .link_training    (p0_link_training),
    .dl_up            (p0_dl_up),
    .link_disable     (p0_link_disable),
    .retrain_req      (p0_retrain_req),
    .cfg_link_disable (cfg_link_disable[0]),
    .cfg_retrain      (cfg_retrain[0]),
    .ig_head_valid    (ig_head_valid[0]),
    .ig_head_older    (ig_head_older[0]),
    .ig_head_dw0      (ig_head_dw0[0]),
    .ig_head_dw2      (ig_head_dw2[0]),
    .ig_head_dw3      (ig_head_dw3[0]),
    .ig_pop           (ig_pop[0]),
    .ig_pop_type      (ig_pop_type[0]),
    .ig_pop_drop      (ig_pop_drop[0]),
    .ig_pop_cfg0      (ig_pop_cfg0[0]),
    .ig_pop_dest      (ig_pop_dest[0]),
    .ig_valid         (ig_valid[0]),
    .ig_sop           (ig_sop[0]),
    .ig_eop           (ig_eop[0]),
    .ig_data          (ig_data[0]),
    .ig_dest          (ig_dest[0]),
    .eg_valid         (eg_valid[0]),
    .eg_sop           (eg_sop[0]),
    .eg_eop           (eg_eop[0]),
    .eg_data          (eg_data[0]),
    .eg_space_limit   (eg_space_limit[0]),
    .eg_entry_limit   (eg_entry_limit[0]),
    .fc_dl_up         (fc_dl_up[0]),
    .fc_link_training (fc_link_training[0]),
    .fc_ph_limit      (fc_ph_limit[0]),
    .fc_pd_limit      (fc_pd_limit[0]),
    .fc_nph_limit     (fc_nph_limit[0]),
    .fc_npd_limit     (fc_npd_limit[0]),
    .fc_cplh_limit    (fc_cplh_limit[0]),
    .fc_cpld_limit    (fc_cpld_limit[0]),
    .fc_infinite      (fc_infinite[0])
  );

  psw_port u_port1 (
    .pclk             (pclk1),
    .rx_data          (p1_rx_data),
    .rx_datak         (p1_rx_datak),
    .rx_valid         (p1_rx_valid),
    .rx_status        (p1_rx_status),
    .tx_ready         (p1_tx_ready),
    .tx_data          (p1_tx_data),
    .tx_datak         (p1_tx_datak),
    .core_clk         (core_clk_root),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_sync_n),
    .port_rst_n       (p1_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (port_scan_out[1]),
    .link_up          (p1_link_up),
    .link_training    (p1_link_training),
    .dl_up            (p1_dl_up),
    .link_disable     (p1_link_disable),
    .retrain_req      (p1_retrain_req),
    .cfg_link_disable (cfg_link_disable[1]),
    .cfg_retrain      (cfg_retrain[1]),
    .ig_head_valid    (ig_head_valid[1]),
    .ig_head_older    (ig_head_older[1]),
    .ig_head_dw0      (ig_head_dw0[1]),
    .ig_head_dw2      (ig_head_dw2[1]),
    .ig_head_dw3      (ig_head_dw3[1]),
    .ig_pop           (ig_pop[1]),
    .ig_pop_type      (ig_pop_type[1]),
    .ig_pop_drop      (ig_pop_drop[1]),
    .ig_pop_cfg0      (ig_pop_cfg0[1]),
    .ig_pop_dest      (ig_pop_dest[1]),
    .ig_valid         (ig_valid[1]),
    .ig_sop           (ig_sop[1]),
    .ig_eop           (ig_eop[1]),
    .ig_data          (ig_data[1]),
    .ig_dest          (ig_dest[1]),
    .eg_valid         (eg_valid[1]),
    .eg_sop           (eg_sop[1]),
    .eg_eop           (eg_eop[1]),
    .eg_data          (eg_data[1]),
    .eg_space_limit   (eg_space_limit[1]),
    .eg_entry_limit   (eg_entry_limit[1]),
    .fc_dl_up         (fc_dl_up[1]),
    .fc_link_training (fc_link_training[1]),
    .fc_ph_limit      (fc_ph_limit[1]),
    .fc_pd_limit      (fc_pd_limit[1]),
    .fc_nph_limit     (fc_nph_limit[1]),
    .fc_npd_limit     (fc_npd_limit[1]),
    .fc_cplh_limit    (fc_cplh_limit[1]),
    .fc_cpld_limit    (fc_cpld_limit[1]),
    .fc_infinite      (fc_infinite[1])
  );

  psw_port u_port2 (
    .pclk             (pclk2),
    .rx_data          (p2_rx_data),
    .rx_datak         (p2_rx_datak),
    .rx_valid         (p2_rx_valid),
    .rx_status        (p2_rx_status),
    .tx_ready         (p2_tx_ready),
    .tx_data          (p2_tx_data),
    .tx_datak         (p2_tx_datak),
    .core_clk         (core_clk_root),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_sync_n),
    .port_rst_n       (p2_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (port_scan_out[2]),
    .link_up          (p2_link_up),
    .link_training    (p2_link_training),
    .dl_up            (p2_dl_up),
    .link_disable     (p2_link_disable),
    .retrain_req      (p2_retrain_req),
    .cfg_link_disable (cfg_link_disable[2]),
    .cfg_retrain      (cfg_retrain[2]),
    .ig_head_valid    (ig_head_valid[2]),
    .ig_head_older    (ig_head_older[2]),
    .ig_head_dw0      (ig_head_dw0[2]),
    .ig_head_dw2      (ig_head_dw2[2]),
    .ig_head_dw3      (ig_head_dw3[2]),
    .ig_pop           (ig_pop[2]),
    .ig_pop_type      (ig_pop_type[2]),
    .ig_pop_drop      (ig_pop_drop[2]),
    .ig_pop_cfg0      (ig_pop_cfg0[2]),
    .ig_pop_dest      (ig_pop_dest[2]),
    .ig_valid         (ig_valid[2]),
    .ig_sop           (ig_sop[2]),
    .ig_eop           (ig_eop[2]),
    .ig_data          (ig_data[2]),
    .ig_dest          (ig_dest[2]),
    .eg_valid         (eg_valid[2]),
    .eg_sop           (eg_sop[2]),
    .eg_eop           (eg_eop[2]),
    .eg_data          (eg_data[2]),
    .eg_space_limit   (eg_space_limit[2]),
    .eg_entry_limit   (eg_entry_limit[2]),
    .fc_dl_up         (fc_dl_up[2]),
    .fc_link_training (fc_link_training[2]),
    .fc_ph_limit      (fc_ph_limit[2]),
    .fc_pd_limit      (fc_pd_limit[2]),
    .fc_nph_limit     (fc_nph_limit[2]),
    .fc_npd_limit     (fc_npd_limit[2]),
    .fc_cplh_limit    (fc_cplh_limit[2]),
    .fc_cpld_limit    (fc_cpld_limit[2]),
    .fc_infinite      (fc_infinite[2])
  );

  psw_port u_port3 (
    .pclk             (pclk3),
    .rx_data          (p3_rx_data),
    .rx_datak         (p3_rx_datak),
    .rx_valid         (p3_rx_valid),
    .rx_status        (p3_rx_status),
    .tx_ready         (p3_tx_ready),
    .tx_data          (p3_tx_data),
    .tx_datak         (p3_tx_datak),
    .core_clk         (core_clk_root),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_sync_n),
    .port_rst_n       (p3_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (port_scan_out[3]),
    .link_up          (p3_link_up),
    .link_training    (p3_link_training),
    .dl_up            (p3_dl_up),
    .link_disable     (p3_link_disable),
    .retrain_req      (p3_retrain_req),
    .cfg_link_disable (cfg_link_disable[3]),
    .cfg_retrain      (cfg_retrain[3]),
    .ig_head_valid    (ig_head_valid[3]),
    .ig_head_older    (ig_head_older[3]),
    .ig_head_dw0      (ig_head_dw0[3]),
    .ig_head_dw2      (ig_head_dw2[3]),
    .ig_head_dw3      (ig_head_dw3[3]),
    .ig_pop           (ig_pop[3]),
    .ig_pop_type      (ig_pop_type[3]),
    .ig_pop_drop      (ig_pop_drop[3]),
    .ig_pop_cfg0      (ig_pop_cfg0[3]),
    .ig_pop_dest      (ig_pop_dest[3]),
    .ig_valid         (ig_valid[3]),
    .ig_sop           (ig_sop[3]),
    .ig_eop           (ig_eop[3]),
    .ig_data          (ig_data[3]),
    .ig_dest          (ig_dest[3]),
    .eg_valid         (eg_valid[3]),
    .eg_sop           (eg_sop[3]),
    .eg_eop           (eg_eop[3]),
    .eg_data          (eg_data[3]),
    .eg_space_limit   (eg_space_limit[3]),
    .eg_entry_limit   (eg_entry_limit[3]),
    .fc_dl_up         (fc_dl_up[3]),
    .fc_link_training (fc_link_training[3]),
    .fc_ph_limit      (fc_ph_limit[3]),
    .fc_pd_limit      (fc_pd_limit[3]),
    .fc_nph_limit     (fc_nph_limit[3]),
    .fc_npd_limit     (fc_npd_limit[3]),
    .fc_cplh_limit    (fc_cplh_limit[3]),
    .fc_cpld_limit    (fc_cpld_limit[3]),
    .fc_infinite      (fc_infinite[3])
  );

  // Switching signals
  logic                  cfg_write_valid;
  logic [1:0]            cfg_write_header;
  logic [3:0]            cfg_write_register;
  logic [31:0]           cfg_write_value;
  logic                  cfg_clear;
  logic [3:0][3:0][26:0] route_status;
  logic [3:0]            route_local_ready;
  logic [3:0][26:0]      arbiter_status;
  logic [3:0][4:0]       route_offer_to;
  logic [3:0][1:0]       route_offer_type;
  logic [3:0][8:0]       route_offer_data_credits;
  logic [3:0][10:0]      route_offer_words;
  logic [3:0][4:0]       route_grant;
  logic [3:0][3:0]       arbiter_offer_valid;
  logic [3:0][3:0][1:0]  arbiter_offer_type;
  logic [3:0][3:0][8:0]  arbiter_offer_data_credits;
  logic [3:0][3:0][10:0] arbiter_offer_words;
  logic [3:0][3:0]       arbiter_grant;
  logic [3:0]            local_offer;
  logic [3:0]            local_grant;
  logic                  local_ready;
  logic [3:0]            completer_offer_valid;
  logic [8:0]            completer_offer_data_credits;
  logic [10:0]           completer_offer_words;
  logic [3:0]            completer_grant;
  logic                  completion_valid;
  logic                  completion_sop;
  logic                  completion_eop;
  logic [31:0]           completion_data;
  logic [1:0]            completion_port;
  logic                  local_valid;
  logic                  local_sop;
  logic                  local_eop;
  logic [31:0]           local_data;
  logic [1:0]            local_source;
  logic                  local_config;
  logic                  access_valid;
  logic                  access_write;
  logic [1:0]            access_header;
  logic [9:0]            access_register;
  logic [3:0]            access_byte_enable;
  logic [31:0]           access_data;
  logic [7:0]            access_bus;
  logic [4:0]            access_device;
  logic                  access_done;
  logic [31:0]           access_read_data;
  logic [7:0]            upstream_bus;
  logic [4:0]            upstream_device;
  logic [7:0]            upstream_secondary;

  // Offers into the arbiters, slot Y of arbiter Y being the completer
  for (genvar egress = 0; egress < 4; egress++) begin : g_arbiter_slot
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      if (slot == egress) begin : g_completer
        assign arbiter_offer_valid[egress][slot]        = completer_offer_valid[egress];
        assign arbiter_offer_type[egress][slot]         = 2'd2;
        assign arbiter_offer_data_credits[egress][slot] = completer_offer_data_credits;
        assign arbiter_offer_words[egress][slot]        = completer_offer_words;
      end else begin : g_route
        assign arbiter_offer_valid[egress][slot]        = route_offer_to[slot][egress];
        assign arbiter_offer_type[egress][slot]         = route_offer_type[slot];
        assign arbiter_offer_data_credits[egress][slot] = route_offer_data_credits[slot];
        assign arbiter_offer_words[egress][slot]        = route_offer_words[slot];
      end
    end
    assign completer_grant[egress] = arbiter_grant[egress][egress];
  end

  // Grants back to the route units
  for (genvar port = 0; port < 4; port++) begin : g_route_grant
    for (genvar dest = 0; dest < 4; dest++) begin : g_dest
      if (dest == port) begin : g_own
        assign route_grant[port][dest] = 1'b0;
      end else begin : g_other
        assign route_grant[port][dest] = arbiter_grant[dest][port];
      end
    end
    assign route_grant[port][4] = local_grant[port];
    assign local_offer[port]    = route_offer_to[port][4];
  end

  psw_route_unit #(
    .PORT (0)
  ) u_route0 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .ig_head_valid      (ig_head_valid[0]),
    .ig_head_older      (ig_head_older[0]),
    .ig_head_dw0        (ig_head_dw0[0]),
    .ig_head_dw2        (ig_head_dw2[0]),
    .ig_head_dw3        (ig_head_dw3[0]),
    .ig_pop             (ig_pop[0]),
    .ig_pop_type        (ig_pop_type[0]),
    .ig_pop_drop        (ig_pop_drop[0]),
    .ig_pop_cfg0        (ig_pop_cfg0[0]),
    .ig_pop_dest        (ig_pop_dest[0]),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_header   (cfg_write_header),
    .cfg_write_register (cfg_write_register),
    .cfg_write_value    (cfg_write_value),
    .cfg_clear          (cfg_clear),
    .credit_status      (route_status[0]),
    .local_ready        (route_local_ready[0]),
    .offer_to           (route_offer_to[0]),
    .offer_type         (route_offer_type[0]),
    .offer_data_credits (route_offer_data_credits[0]),
    .offer_words        (route_offer_words[0]),
    .grant              (route_grant[0])
  );

  psw_route_unit #(
    .PORT (1)
  ) u_route1 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .ig_head_valid      (ig_head_valid[1]),
    .ig_head_older      (ig_head_older[1]),
    .ig_head_dw0        (ig_head_dw0[1]),
    .ig_head_dw2        (ig_head_dw2[1]),
    .ig_head_dw3        (ig_head_dw3[1]),
    .ig_pop             (ig_pop[1]),
    .ig_pop_type        (ig_pop_type[1]),
    .ig_pop_drop        (ig_pop_drop[1]),
    .ig_pop_cfg0        (ig_pop_cfg0[1]),
    .ig_pop_dest        (ig_pop_dest[1]),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_header   (cfg_write_header),
    .cfg_write_register (cfg_write_register),
    .cfg_write_value    (cfg_write_value),
    .cfg_clear          (cfg_clear),
    .credit_status      (route_status[1]),
    .local_ready        (route_local_ready[1]),
    .offer_to           (route_offer_to[1]),
    .offer_type         (route_offer_type[1]),
    .offer_data_credits (route_offer_data_credits[1]),
    .offer_words        (route_offer_words[1]),
    .grant              (route_grant[1])
  );

  psw_route_unit #(
    .PORT (2)
  ) u_route2 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .ig_head_valid      (ig_head_valid[2]),
    .ig_head_older      (ig_head_older[2]),
    .ig_head_dw0        (ig_head_dw0[2]),
    .ig_head_dw2        (ig_head_dw2[2]),
    .ig_head_dw3        (ig_head_dw3[2]),
    .ig_pop             (ig_pop[2]),
    .ig_pop_type        (ig_pop_type[2]),
    .ig_pop_drop        (ig_pop_drop[2]),
    .ig_pop_cfg0        (ig_pop_cfg0[2]),
    .ig_pop_dest        (ig_pop_dest[2]),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_header   (cfg_write_header),
    .cfg_write_register (cfg_write_register),
    .cfg_write_value    (cfg_write_value),
    .cfg_clear          (cfg_clear),
    .credit_status      (route_status[2]),
    .local_ready        (route_local_ready[2]),
    .offer_to           (route_offer_to[2]),
    .offer_type         (route_offer_type[2]),
    .offer_data_credits (route_offer_data_credits[2]),
    .offer_words        (route_offer_words[2]),
    .grant              (route_grant[2])
  );

  psw_route_unit #(
    .PORT (3)
  ) u_route3 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .ig_head_valid      (ig_head_valid[3]),
    .ig_head_older      (ig_head_older[3]),
    .ig_head_dw0        (ig_head_dw0[3]),
    .ig_head_dw2        (ig_head_dw2[3]),
    .ig_head_dw3        (ig_head_dw3[3]),
    .ig_pop             (ig_pop[3]),
    .ig_pop_type        (ig_pop_type[3]),
    .ig_pop_drop        (ig_pop_drop[3]),
    .ig_pop_cfg0        (ig_pop_cfg0[3]),
    .ig_pop_dest        (ig_pop_dest[3]),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_header   (cfg_write_header),
    .cfg_write_register (cfg_write_register),
    .cfg_write_value    (cfg_write_value),
    .cfg_clear          (cfg_clear),
    .credit_status      (route_status[3]),
    .local_ready        (route_local_ready[3]),
    .offer_to           (route_offer_to[3]),
    .offer_type         (route_offer_type[3]),
    .offer_data_credits (route_offer_data_credits[3]),
    .offer_words        (route_offer_words[3]),
    .grant              (route_grant[3])
  );

  psw_egress_arbiter u_arbiter0 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .offer_valid        (arbiter_offer_valid[0]),
    .offer_type         (arbiter_offer_type[0]),
    .offer_data_credits (arbiter_offer_data_credits[0]),
    .offer_words        (arbiter_offer_words[0]),
    .grant              (arbiter_grant[0]),
    .fc_dl_up           (fc_dl_up[0]),
    .fc_ph_limit        (fc_ph_limit[0]),
    .fc_pd_limit        (fc_pd_limit[0]),
    .fc_nph_limit       (fc_nph_limit[0]),
    .fc_npd_limit       (fc_npd_limit[0]),
    .fc_cplh_limit      (fc_cplh_limit[0]),
    .fc_cpld_limit      (fc_cpld_limit[0]),
    .fc_infinite        (fc_infinite[0]),
    .eg_space_limit     (eg_space_limit[0]),
    .eg_entry_limit     (eg_entry_limit[0]),
    .credit_status      (arbiter_status[0])
  );

  psw_egress_arbiter u_arbiter1 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .offer_valid        (arbiter_offer_valid[1]),
    .offer_type         (arbiter_offer_type[1]),
    .offer_data_credits (arbiter_offer_data_credits[1]),
    .offer_words        (arbiter_offer_words[1]),
    .grant              (arbiter_grant[1]),
    .fc_dl_up           (fc_dl_up[1]),
    .fc_ph_limit        (fc_ph_limit[1]),
    .fc_pd_limit        (fc_pd_limit[1]),
    .fc_nph_limit       (fc_nph_limit[1]),
    .fc_npd_limit       (fc_npd_limit[1]),
    .fc_cplh_limit      (fc_cplh_limit[1]),
    .fc_cpld_limit      (fc_cpld_limit[1]),
    .fc_infinite        (fc_infinite[1]),
    .eg_space_limit     (eg_space_limit[1]),
    .eg_entry_limit     (eg_entry_limit[1]),
    .credit_status      (arbiter_status[1])
  );

  psw_egress_arbiter u_arbiter2 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .offer_valid        (arbiter_offer_valid[2]),
    .offer_type         (arbiter_offer_type[2]),
    .offer_data_credits (arbiter_offer_data_credits[2]),
    .offer_words        (arbiter_offer_words[2]),
    .grant              (arbiter_grant[2]),
    .fc_dl_up           (fc_dl_up[2]),
    .fc_ph_limit        (fc_ph_limit[2]),
    .fc_pd_limit        (fc_pd_limit[2]),
    .fc_nph_limit       (fc_nph_limit[2]),
    .fc_npd_limit       (fc_npd_limit[2]),
    .fc_cplh_limit      (fc_cplh_limit[2]),
    .fc_cpld_limit      (fc_cpld_limit[2]),
    .fc_infinite        (fc_infinite[2]),
    .eg_space_limit     (eg_space_limit[2]),
    .eg_entry_limit     (eg_entry_limit[2]),
    .credit_status      (arbiter_status[2])
  );

  psw_egress_arbiter u_arbiter3 (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .offer_valid        (arbiter_offer_valid[3]),
    .offer_type         (arbiter_offer_type[3]),
    .offer_data_credits (arbiter_offer_data_credits[3]),
    .offer_words        (arbiter_offer_words[3]),
    .grant              (arbiter_grant[3]),
    .fc_dl_up           (fc_dl_up[3]),
    .fc_ph_limit        (fc_ph_limit[3]),
    .fc_pd_limit        (fc_pd_limit[3]),
    .fc_nph_limit       (fc_nph_limit[3]),
    .fc_npd_limit       (fc_npd_limit[3]),
    .fc_cplh_limit      (fc_cplh_limit[3]),
    .fc_cpld_limit      (fc_cpld_limit[3]),
    .fc_infinite        (fc_infinite[3]),
    .eg_space_limit     (eg_space_limit[3]),
    .eg_entry_limit     (eg_entry_limit[3]),
    .credit_status      (arbiter_status[3])
  );

  psw_credit_crossbar u_credit_xbar (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .arbiter_status    (arbiter_status),
    .local_ready       (local_ready),
    .route_status      (route_status),
    .route_local_ready (route_local_ready)
  );

  psw_tlp_crossbar u_tlp_xbar (
    .clk              (core_clk_root),
    .rst_n            (core_rst_sync_n),
    .ig_valid         (ig_valid),
    .ig_sop           (ig_sop),
    .ig_eop           (ig_eop),
    .ig_data          (ig_data),
    .ig_dest          (ig_dest),
    .completion_valid (completion_valid),
    .completion_sop   (completion_sop),
    .completion_eop   (completion_eop),
    .completion_data  (completion_data),
    .completion_port  (completion_port),
    .eg_valid         (eg_valid),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_data          (eg_data),
    .local_valid      (local_valid),
    .local_sop        (local_sop),
    .local_eop        (local_eop),
    .local_data       (local_data),
    .local_source     (local_source),
    .local_config     (local_config)
  );

  psw_completer u_completer (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .local_offer        (local_offer),
    .local_grant        (local_grant),
    .local_ready        (local_ready),
    .local_valid        (local_valid),
    .local_sop          (local_sop),
    .local_eop          (local_eop),
    .local_data         (local_data),
    .local_source       (local_source),
    .local_config       (local_config),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_header      (access_header),
    .access_register    (access_register),
    .access_byte_enable (access_byte_enable),
    .access_data        (access_data),
    .access_bus         (access_bus),
    .access_device      (access_device),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .upstream_bus       (upstream_bus),
    .upstream_device    (upstream_device),
    .upstream_secondary (upstream_secondary),
    .fc_dl_up           (fc_dl_up),
    .offer_valid        (completer_offer_valid),
    .offer_data_credits (completer_offer_data_credits),
    .offer_words        (completer_offer_words),
    .grant              (completer_grant),
    .completion_valid   (completion_valid),
    .completion_sop     (completion_sop),
    .completion_eop     (completion_eop),
    .completion_data    (completion_data),
    .completion_port    (completion_port)
  );

  psw_config_space u_config_space (
    .clk                (core_clk_root),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_header      (access_header),
    .access_register    (access_register),
    .access_byte_enable (access_byte_enable),
    .access_data        (access_data),
    .access_bus         (access_bus),
    .access_device      (access_device),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .upstream_bus       (upstream_bus),
    .upstream_device    (upstream_device),
    .upstream_secondary (upstream_secondary),
    .fc_dl_up           (fc_dl_up),
    .fc_link_training   (fc_link_training),
    .cfg_link_disable   (cfg_link_disable),
    .cfg_retrain        (cfg_retrain),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_header   (cfg_write_header),
    .cfg_write_register (cfg_write_register),
    .cfg_write_value    (cfg_write_value),
    .cfg_clear          (cfg_clear)
  );

endmodule
