// Gated route units, configuration space and completer against their released forms
module gating_cosim_top;

  timeunit 1ps;
  timeprecision 1ps;

  longint unsigned cycles = 200000;
  longint unsigned core_cycles;
  int unsigned     reset_chance;
  logic            running = 1'b0;

  // Edges fall on multiples of 4 ns, the compare 1 ps and the stimulus 2 ps after them
  logic clk = 1'b0;

  initial begin
    forever #4000 clk = !clk;
  end

  // Resets, one per module
  logic route_rst_n = 1'b1;
  logic config_rst_n = 1'b1;
  logic completer_rst_n = 1'b1;
  int unsigned route_resets;
  int unsigned config_resets;
  int unsigned completer_resets;

  always @(negedge route_rst_n) if (running) route_resets++;
  always @(negedge config_rst_n) if (running) config_resets++;
  always @(negedge completer_rst_n) if (running) completer_resets++;

  // Route unit inputs
  logic [2:0]       ig_head_valid;
  logic [2:0]       ig_head_older;
  logic [95:0]      ig_head_dw0;
  logic [95:0]      ig_head_dw2;
  logic [95:0]      ig_head_dw3;
  logic             cfg_write_valid;
  logic [1:0]       cfg_write_header;
  logic [3:0]       cfg_write_register;
  logic [31:0]      cfg_write_value;
  logic             cfg_clear;
  logic [3:0][26:0] credit_status;
  logic             route_local_ready;
  logic [4:0]       route_grant;

  // Configuration space inputs
  logic             access_valid;
  logic             access_write;
  logic [1:0]       access_header;
  logic [9:0]       access_register;
  logic [3:0]       access_byte_enable;
  logic [31:0]      access_data;
  logic [7:0]       access_bus;
  logic [4:0]       access_device;
  logic [3:0]       fc_dl_up;
  logic [3:0]       fc_link_training;

  // Completer inputs
  logic [3:0]       local_offer;
  logic             local_valid;
  logic             local_sop;
  logic             local_eop;
  logic [31:0]      local_data;
  logic [1:0]       local_source;
  logic             local_config;
  logic             access_done;
  logic [31:0]      access_read_data;
  logic [7:0]       upstream_bus;
  logic [4:0]       upstream_device;
  logic [7:0]       upstream_secondary;
  logic [3:0]       completer_grant;

  // Outputs of the released copies
  logic [4:0]       route_offer_to [4];
  logic [3:0]       completer_offer_valid;

  // Module pairs
  for (genvar port = 0; port < 4; port++) begin : g_route
    psw_route_unit_pair #(.PORT (port)) u_route_unit (
      .clk                (clk),
      .rst_n              (route_rst_n),
      .ig_head_valid      (ig_head_valid),
      .ig_head_older      (ig_head_older),
      .ig_head_dw0        (ig_head_dw0),
      .ig_head_dw2        (ig_head_dw2),
      .ig_head_dw3        (ig_head_dw3),
      .ig_pop             (),
      .ig_pop_type        (),
      .ig_pop_drop        (),
      .ig_pop_cfg0        (),
      .ig_pop_dest        (),
      .cfg_write_valid    (cfg_write_valid),
      .cfg_write_header   (cfg_write_header),
      .cfg_write_register (cfg_write_register),
      .cfg_write_value    (cfg_write_value),
      .cfg_clear          (cfg_clear),
      .credit_status      (credit_status),
      .local_ready        (route_local_ready),
      .offer_to           (route_offer_to[port]),
      .offer_type         (),
      .offer_data_credits (),
      .offer_words        (),
      .grant              (route_grant)
    );
  end

  psw_config_space_pair u_config_space (
    .clk                (clk),
    .rst_n              (config_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_header      (access_header),
    .access_register    (access_register),
    .access_byte_enable (access_byte_enable),
    .access_data        (access_data),
    .access_bus         (access_bus),
    .access_device      (access_device),
    .access_done        (),
    .access_read_data   (),
    .upstream_bus       (),
    .upstream_device    (),
    .upstream_secondary (),
    .fc_dl_up           (fc_dl_up),
    .fc_link_training   (fc_link_training),
    .cfg_link_disable   (),
    .cfg_retrain        (),
    .cfg_write_valid    (),
    .cfg_write_header   (),
    .cfg_write_register (),
    .cfg_write_value    (),
    .cfg_clear          ()
  );

  psw_completer_pair u_completer (
    .clk                (clk),
    .rst_n              (completer_rst_n),
    .local_offer        (local_offer),
    .local_grant        (),
    .local_ready        (),
    .local_valid        (local_valid),
    .local_sop          (local_sop),
    .local_eop          (local_eop),
    .local_data         (local_data),
    .local_source       (local_source),
    .local_config       (local_config),
    .access_valid       (),
    .access_write       (),
    .access_header      (),
    .access_register    (),
    .access_byte_enable (),
    .access_data        (),
    .access_bus         (),
    .access_device      (),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .upstream_bus       (upstream_bus),
    .upstream_device    (upstream_device),
    .upstream_secondary (upstream_secondary),
    .fc_dl_up           (fc_dl_up),
    .offer_valid        (completer_offer_valid),
    .offer_data_credits (),
    .offer_words        (),
    .grant              (completer_grant),
    .completion_valid   (),
    .completion_sop     (),
    .completion_eop     (),
    .completion_data    (),
    .completion_port    ()
  );

  // Stimulus
  // Accesses and writes are drawn toward the registers that exist, and the
  // upstream link stays up for long stretches, so that loaded values live.
  function automatic logic [9:0] register_number();
    logic [9:0] number;
    number = 10'($urandom_range(0, 21));
    if ($urandom_range(0, 15) == 0) begin
      number = 10'($urandom);
    end
    return number;
  endfunction

  task automatic drive();
    ig_head_valid      = 3'($urandom_range(0, 15) == 0 ? $urandom : {ig_head_valid});
    ig_head_older      = 3'($urandom);
    for (int head = 0; head < 3; head++) begin
      if ($urandom_range(0, 7) == 0) begin
        ig_head_dw0[32 * head +: 32] = $urandom;
        ig_head_dw2[32 * head +: 32] = $urandom;
        ig_head_dw3[32 * head +: 32] = $urandom;
      end
    end
    cfg_write_valid    = ($urandom_range(0, 3) == 0);
    cfg_write_header   = 2'($urandom);
    cfg_write_register = 4'($urandom_range(0, 12));
    cfg_write_value    = ($urandom_range(0, 3) == 0) ? 32'($urandom_range(0, 255)) : $urandom;
    cfg_clear          = ($urandom_range(0, 199) == 0);
    for (int port = 0; port < 4; port++) begin
      credit_status[port] = {($urandom_range(0, 7) != 0), 26'($urandom)};
    end
    route_local_ready  = 1'($urandom);
    route_grant        = ($urandom_range(0, 3) == 0) ? (route_offer_to[$urandom_range(0, 3)] & 5'($urandom)) : 5'd0;

    access_valid       = ($urandom_range(0, 2) == 0);
    access_write       = 1'($urandom);
    access_header      = 2'($urandom);
    access_register    = register_number();
    access_byte_enable = 4'($urandom);
    access_data        = $urandom;
    access_bus         = 8'($urandom);
    access_device      = 5'($urandom);
    if (fc_dl_up[0] ? ($urandom_range(0, 2999) == 0) : ($urandom_range(0, 29) == 0)) begin
      fc_dl_up[0] = !fc_dl_up[0];
    end
    fc_dl_up[3:1]      = ($urandom_range(0, 31) == 0) ? 3'($urandom) : fc_dl_up[3:1];
    fc_link_training   = 4'($urandom);

    local_offer        = ($urandom_range(0, 3) == 0) ? 4'($urandom) : local_offer;
    local_valid        = ($urandom_range(0, 2) != 0);
    local_sop          = ($urandom_range(0, 4) == 0);
    local_eop          = ($urandom_range(0, 4) == 0);
    local_data         = $urandom;
    local_source       = 2'($urandom);
    local_config       = ($urandom_range(0, 3) != 0);
    access_done        = ($urandom_range(0, 2) == 0);
    access_read_data   = $urandom;
    upstream_bus       = 8'($urandom);
    upstream_device    = 5'($urandom);
    upstream_secondary = 8'($urandom);
    completer_grant    = ($urandom_range(0, 2) == 0) ? (completer_offer_valid & 4'($urandom)) : 4'd0;
  endtask

  // Resets at random times, asserted for a few cycles
  function automatic logic next_reset(logic reset_n);
    if (!running) return reset_n;
    if (reset_n) return $urandom_range(0, reset_chance - 1) != 0;
    return $urandom_range(0, 2) == 0;
  endfunction

  // Clears seen while out of reset
  longint unsigned route_clears;
  longint unsigned config_clears;

  always @(posedge clk) begin
    #1;
    core_cycles++;
    g_route[0].u_route_unit.compare("core_clk", core_cycles);
    g_route[1].u_route_unit.compare("core_clk", core_cycles);
    g_route[2].u_route_unit.compare("core_clk", core_cycles);
    g_route[3].u_route_unit.compare("core_clk", core_cycles);
    u_config_space.compare("core_clk", core_cycles);
    u_completer.compare("core_clk", core_cycles);
    if (route_rst_n && cfg_clear) route_clears++;
    if (config_rst_n && !fc_dl_up[0]) config_clears++;

    #1;
    drive();
    route_rst_n     = next_reset(route_rst_n);
    config_rst_n    = next_reset(config_rst_n);
    completer_rst_n = next_reset(completer_rst_n);
  end

  // Figures and verdict
  logic passed = 1'b1;

  task automatic figure(string name, string pair, int unsigned mismatches, longint unsigned compares,
                        longint unsigned clears, logic has_clear, int unsigned resets);
    int              gates;
    longint unsigned openings;
    longint unsigned fewest_open;
    longint unsigned fewest_closed;

    gating_gates::figures({".", pair, ".u_gated."}, gates, openings, fewest_open, fewest_closed);
    gating_gates::list_stuck({".", pair, ".u_gated."});
    $write("FIGURE module %s cycles %0d compares %0d gates %0d openings %0d ", name, core_cycles, compares, gates,
           openings);
    $display("fewest_open %0d fewest_closed %0d clears %0d resets %0d mismatches %0d", fewest_open, fewest_closed,
             clears, resets, mismatches);
    if (mismatches != 0 || gates == 0 || fewest_open == 0 || fewest_closed == 0 || (has_clear && clears == 0)
        || resets == 0) begin
      passed = 1'b0;
    end
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    reset_chance  = (cycles > 16000) ? int'(cycles / 16) : 1000;
    core_cycles   = 0;
    {route_resets, config_resets, completer_resets} = '0;
    {route_clears, config_clears} = '0;
    ig_head_valid = '0;
    ig_head_dw0   = '0;
    ig_head_dw2   = '0;
    ig_head_dw3   = '0;
    fc_dl_up      = 4'b1111;
    local_offer   = '0;

    // A reset that is low from time 0 never falls, and the gated banks would miss it
    #1;
    route_rst_n     = 1'b0;
    config_rst_n    = 1'b0;
    completer_rst_n = 1'b0;
    drive();
    repeat (3) @(posedge clk);
    #3;
    route_rst_n     = 1'b1;
    config_rst_n    = 1'b1;
    completer_rst_n = 1'b1;
    running         = 1'b1;

    wait (core_cycles >= cycles);
    #2;
    $display("RUN resets route %0d config %0d completer %0d", route_resets, config_resets, completer_resets);
    figure("psw_route_unit/0", "g_route[0].u_route_unit", g_route[0].u_route_unit.mismatches,
           g_route[0].u_route_unit.compares, route_clears, 1'b1, route_resets);
    figure("psw_route_unit/1", "g_route[1].u_route_unit", g_route[1].u_route_unit.mismatches,
           g_route[1].u_route_unit.compares, route_clears, 1'b1, route_resets);
    figure("psw_route_unit/2", "g_route[2].u_route_unit", g_route[2].u_route_unit.mismatches,
           g_route[2].u_route_unit.compares, route_clears, 1'b1, route_resets);
    figure("psw_route_unit/3", "g_route[3].u_route_unit", g_route[3].u_route_unit.mismatches,
           g_route[3].u_route_unit.compares, route_clears, 1'b1, route_resets);
    figure("psw_config_space", "u_config_space", u_config_space.mismatches, u_config_space.compares, config_clears,
           1'b1, config_resets);
    figure("psw_completer", "u_completer", u_completer.mismatches, u_completer.compares, 0, 1'b0, completer_resets);
    if (!passed) begin
      $display("COSIM FAIL");
      $fatal(1);
    end
    $display("COSIM PASS");
    $finish;
  end

endmodule
